// Self-test of the SPI NOR flash model against the command set it claims.
`timescale 1ns/1fs
module tb_spi_nor;

  logic cs_n = 1'b1;
  logic sck = 1'b0;
  logic mosi = 1'b0;
  logic wp_n = 1'b1;
  logic hold_n = 1'b1;
  tri1  miso;

  spi_nor_model #(.PROGRAM_NS(5_000.0), .ERASE_NS(10_000.0)) flash (.*);

  int passed = 0;
  int failed = 0;
  real half = 20.0;               // 25 MHz
  real sample_at = -1.0;          // ns after the falling edge on which the flash shifts the bit out, -1 at the next one

  task automatic check(input string name, input bit ok, input string detail = "");
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // MASTER
  // Mode 0 as the unit drives it: data out on the falling edge, data in taken at the falling
  // edge that ends the bit, a full clock period after the flash shifted it out.
  byte unsigned tx [$];
  byte unsigned rx [$];
  byte unsigned payload [$];

  // Header of up to eight bytes, left-aligned in `header`, then the payload queue.
  task automatic transfer(input bit [63:0] header, input int header_bytes, input int rx_count,
                          input int extra_bits = 0);
    bit [7:0] value;
    real at;
    at = sample_at < 0.0 ? 2 * half - 0.001 : sample_at;
    tx.delete();
    for (int i = 0; i < header_bytes; i++) tx.push_back(header[63 - 8 * i -: 8]);
    foreach (payload[i]) tx.push_back(payload[i]);
    payload.delete();
    rx.delete();
    cs_n = 1'b0;
    for (int i = 0; i < tx.size() + rx_count; i++) begin
      value = i < tx.size() ? tx[i] : 8'h00;
      for (int b = 7; b >= 0; b--) begin
        mosi = value[b];
        if (at < half) begin
          #(at);
          value[b] = miso === 1'b1;
          #(half - at);
          sck = 1'b1;
          #(half);
        end else begin
          #(half);
          sck = 1'b1;
          #(at - half);
          value[b] = miso === 1'b1;
          #(2 * half - at);
        end
        sck = 1'b0;
      end
      if (i >= tx.size()) rx.push_back(value);
    end
    for (int b = 0; b < extra_bits; b++) begin
      #(half);
      sck = 1'b1;
      #(half);
      sck = 1'b0;
    end
    #(half);
    cs_n = 1'b1;
    #(100.0);
  endtask

  function automatic bit [7:0] status_now();
    return {6'b0, flash.wel, flash.busy};
  endfunction

  int errors_before;

  task automatic read_status(output bit [7:0] status);
    transfer(64'h0500000000000000, 1, 1);
    status = rx[0];
  endtask

  task automatic wait_idle(output int polls);
    bit [7:0] status;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] && polls < 100000);
  endtask

  task automatic expect_error(input string name, input int added);
    check(name, flash.errors == errors_before + added,
          $sformatf("errors %0d, expected %0d", flash.errors, errors_before + added));
    errors_before = flash.errors;
  endtask

  initial begin
    bit [7:0] status;
    int polls;
    realtime t0;
    string dump_path;
    if (!$value$plusargs("dump=%s", dump_path)) dump_path = "spi_nor_dump.hex";
    #1000;
    errors_before = 0;

    // ID, status and an erased array
    transfer(64'h9F00000000000000, 1, 3);
    check("jedec_id", {rx[0], rx[1], rx[2]} == 24'hEF4018, $sformatf("%02h%02h%02h", rx[0], rx[1], rx[2]));
    read_status(status);
    check("status_idle", status == 8'h00, $sformatf("%02h", status));
    transfer(64'h0312345600000000, 4, 4);
    check("erased_ff", {rx[0], rx[1], rx[2], rx[3]} == 32'hFFFFFFFF);
    expect_error("clean_start", 0);

    // Program of one page
    transfer(64'h0600000000000000, 1, 0);
    read_status(status);
    check("wel_set", status == 8'h02, $sformatf("%02h", status));
    for (int i = 0; i < 256; i++) payload.push_back(8'(i ^ 8'h5A));
    transfer(64'h0200010000000000, 4, 0);
    t0 = $realtime;
    read_status(status);
    check("busy_with_wel", status == 8'h03, $sformatf("%02h", status));
    wait_idle(polls);
    check("program_time", $realtime - t0 >= 5_000.0 - 200.0 && $realtime - t0 < 5_000.0 + 1_000.0,
          $sformatf("%0.1f ns", $realtime - t0));
    read_status(status);
    check("wel_cleared", status == 8'h00, $sformatf("%02h", status));
    transfer(64'h030000FF00000000, 4, 258);
    check("read_across", rx[0] == 8'hFF && rx[257] == 8'hFF, $sformatf("%02h %02h", rx[0], rx[257]));
    for (int i = 0; i < 256; i++)
      if (rx[i + 1] != 8'(i ^ 8'h5A)) begin
        check("read_back", 1'b0, $sformatf("byte %0d %02h", i, rx[i + 1]));
        break;
      end
    expect_error("program_clean", 0);

    // Program only clears bits
    transfer(64'h0600000000000000, 1, 0);
    transfer(64'h02000210F0000000, 5, 0);
    wait_idle(polls);
    transfer(64'h0600000000000000, 1, 0);
    transfer(64'h020002100F3C0000, 6, 0);
    wait_idle(polls);
    transfer(64'h0300021000000000, 4, 2);
    check("and_only", rx[0] == 8'h00 && rx[1] == 8'h3C, $sformatf("%02h %02h", rx[0], rx[1]));

    // Protocol errors
    transfer(64'h0200030011000000, 5, 0);
    expect_error("program_without_wel", 1);
    transfer(64'hD801000000000000, 4, 0);
    expect_error("erase_without_wel", 1);
    transfer(64'h0600000000000000, 1, 0);
    transfer(64'h020003FE01020300, 7, 0);
    expect_error("program_across_page", 1);
    wait_idle(polls);
    transfer(64'h0600000000000000, 1, 0);
    for (int i = 0; i < 257; i++) payload.push_back(8'h00);
    transfer(64'h0200040000000000, 4, 0);
    expect_error("program_257", 1);
    transfer(64'h0300000000000000, 4, 1);
    expect_error("read_while_busy", 1);
    transfer(64'h0600000000000000, 1, 0);
    expect_error("wel_while_busy", 1);
    wait_idle(polls);
    expect_error("status_while_busy", 0);
    transfer(64'h0500000000000000, 1, 0, 3);
    expect_error("partial_byte", 1);
    flash.cut_allowed = 1'b1;
    transfer(64'h0500000000000000, 1, 0, 3);
    flash.cut_allowed = 1'b0;
    expect_error("partial_byte_allowed", 0);
    check("cut_counted", flash.cuts == 1, $sformatf("%0d", flash.cuts));
    transfer(64'hAB00000000000000, 1, 0);
    expect_error("unknown_command", 1);
    wp_n = 1'b0;
    transfer(64'h0500000000000000, 1, 1);
    wp_n = 1'b1;
    expect_error("wp_low", 1);
    hold_n = 1'b0;
    transfer(64'h0500000000000000, 1, 1);
    hold_n = 1'b1;
    expect_error("hold_low", 1);
    half = 5.0;
    transfer(64'h0500000000000000, 1, 1);
    half = 20.0;
    expect_error("clock_too_fast", 1);
    transfer(64'h0500000000000000, 1, 1);
    expect_error("clock_nominal", 0);
    cs_n = 1'b0;
    #(half);
    cs_n = 1'b1;
    #(20.0);
    transfer(64'h0500000000000000, 1, 1);
    expect_error("short_deselect", 1);

    // Sector erase
    transfer(64'h0600000000000000, 1, 0);
    transfer(64'h0201000077000000, 5, 0);
    wait_idle(polls);
    transfer(64'h0600000000000000, 1, 0);
    transfer(64'hD800123400000000, 4, 0);
    t0 = $realtime;
    wait_idle(polls);
    check("erase_time", $realtime - t0 >= 10_000.0 - 200.0 && $realtime - t0 < 11_000.0,
          $sformatf("%0.1f ns", $realtime - t0));
    transfer(64'h0300010000000000, 4, 1);
    check("erased_sector", rx[0] == 8'hFF, $sformatf("%02h", rx[0]));
    transfer(64'h0300021100000000, 4, 1);
    check("erased_sector_2", rx[0] == 8'hFF, $sformatf("%02h", rx[0]));
    transfer(64'h0301000000000000, 4, 1);
    check("next_sector_kept", rx[0] == 8'h77, $sformatf("%02h", rx[0]));
    expect_error("erase_clean", 0);

    // Busy forever, then released
    flash.hang = 1'b1;
    transfer(64'h0600000000000000, 1, 0);
    transfer(64'h02000500A5000000, 5, 0);
    #(50_000.0);
    read_status(status);
    check("hang_busy", status == 8'h03, $sformatf("%02h", status));
    flash.hang = 1'b0;
    #(1.0);
    read_status(status);
    check("hang_released", status == 8'h00, $sformatf("%02h", status));

    // Output timing: a sample before the output is valid sees the wrong bit
    sample_at = 5.0;
    transfer(64'h9F00000000000000, 1, 3);
    check("early_sample_wrong", {rx[0], rx[1], rx[2]} != 24'hEF4018, $sformatf("%02h%02h%02h", rx[0], rx[1], rx[2]));
    sample_at = 8.0;
    transfer(64'h9F00000000000000, 1, 3);
    check("late_sample_right", {rx[0], rx[1], rx[2]} == 24'hEF4018, $sformatf("%02h%02h%02h", rx[0], rx[1], rx[2]));
    sample_at = -1.0;
    expect_error("timing_clean", 0);

    // Dump and reload
    flash.dump(dump_path);
    for (int a = 0; a < 1024; a++) flash.mem[a] = 8'hFF;
    flash.load(dump_path);
    transfer(64'h0300050000000000, 4, 1);
    check("dump_load", rx[0] == 8'hA5, $sformatf("%02h", rx[0]));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
