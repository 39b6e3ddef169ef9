// Behavioural 128 Mbit SPI NOR flash in mode 0, with the read, write enable, page program, sector erase, read status and JEDEC ID commands.
`timescale 1ns/1fs
module spi_nor_model #(
  parameter int    ADDR_BITS  = 24,
  parameter [23:0] JEDEC_ID   = 24'hEF4018,
  parameter real   PROGRAM_NS = 400_000.0,      // typical page program, assumed
  parameter real   ERASE_NS   = 150_000_000.0,  // typical 64 KB erase, assumed
  parameter real   VALID_NS   = 7.0,            // clock low to output valid, assumed
  parameter real   MIN_SCK_NS = 20.0,           // 50 MHz read clock, assumed
  parameter real   DESELECT_NS = 80.0,          // chip select high between transfers
  parameter string NAME       = "flash"
) (
  input  wire cs_n,
  input  wire sck,
  input  wire mosi,
  output wire miso,
  input  wire wp_n,
  input  wire hold_n
);

  localparam int SIZE = 1 << ADDR_BITS;

  // STATE
  bit [7:0]    mem [0:SIZE-1];
  bit          busy;
  bit          wel;
  int unsigned errors;            // protocol errors, checked to be 0 by the testbench
  int unsigned cuts;              // transfers cut while cut_allowed was set
  int unsigned programs;
  int unsigned erases;
  int unsigned reads;
  bit          cut_allowed;       // set by the testbench around a forced reset
  bit          hang;              // program and erase stay busy until cleared
  bit          trace;
  bit          deaf;              // write enable ignored, so the latch stays clear
  bit [23:0]   jedec_id;
  real         valid_ns;
  real         deselect_ns;
  real         program_ns;
  real         erase_ns;
  realtime     busy_start;
  realtime     busy_end;
  bit [7:0]    pending_data [0:255];
  bit [255:0]  pending_mask;
  bit [23:0]   pending_page;
  bit          pending_erase;

  // PRELOAD, TIMES AND OPTIONS
  string path;
  real   busy_ns;

  initial begin
    for (int a = 0; a < SIZE; a++) mem[a] = 8'hFF;
    program_ns = PROGRAM_NS;
    erase_ns   = ERASE_NS;
    busy = 1'b0;
    wel = 1'b0;
    errors = 0;
    cuts = 0;
    programs = 0;
    erases = 0;
    reads = 0;
    cut_allowed = 1'b0;
    hang = $test$plusargs("flash_hang");
    trace = $test$plusargs("flash_trace");
    deaf = 1'b0;
    jedec_id = JEDEC_ID;
    valid_ns = VALID_NS;
    void'($value$plusargs("flash_valid_ns=%f", valid_ns));
    deselect_ns = DESELECT_NS;
    void'($value$plusargs("flash_deselect_ns=%f", deselect_ns));
    void'($value$plusargs("flash_jedec_id=%h", jedec_id));
    void'($value$plusargs("flash_program_ns=%f", program_ns));
    void'($value$plusargs("flash_erase_ns=%f", erase_ns));
    if ($value$plusargs("flash_load=%s", path)) load(path);
    if ($value$plusargs("flash_busy_ns=%f", busy_ns)) begin
      // A program or erase that runs on inside the part through a power cycle of the FPGA.
      busy = 1'b1;
      wel = 1'b1;
      busy_start = 0;
      busy_end = busy_ns > 0.0 ? busy_ns : 0.0;
      pending_erase = 1'b0;
      pending_mask = '0;
    end
  end

  final if ($value$plusargs("flash_dump=%s", path)) dump(path);

  // Sparse hex image: "@address" lines (byte address) followed by bytes.
  function automatic void load(input string file);
    $readmemh(file, mem);
  endfunction

  // Writes every page that is not erased, as a sparse hex image that load() reads back.
  function automatic void dump(input string file);
    int fd;
    bit blank;
    fd = $fopen(file, "w");
    if (fd == 0) begin
      flag($sformatf("cannot write %s", file));
      return;
    end
    for (int page = 0; page < SIZE / 256; page++) begin
      blank = 1'b1;
      for (int i = 0; i < 256; i++) if (settled(page * 256 + i) != 8'hFF) blank = 1'b0;
      if (!blank) begin
        $fwrite(fd, "@%0h\n", page * 256);
        for (int i = 0; i < 256; i += 16) begin
          for (int j = 0; j < 16; j++) $fwrite(fd, "%02h%s", settled(page * 256 + i + j), j == 15 ? "\n" : " ");
        end
      end
    end
    $fclose(fd);
  endfunction

  // Byte as it will be once the program or erase in progress has ended.
  function automatic bit [7:0] settled(input int address);
    if (!busy) return mem[address];
    if (pending_erase) return address >> 16 == pending_page >> 16 ? 8'hFF : mem[address];
    if (address >> 8 == pending_page >> 8 && pending_mask[address % 256])
      return mem[address] & pending_data[address % 256];
    return mem[address];
  endfunction

  function automatic void flag(input string what);
    errors++;
    $display("%s: protocol error at %0.3f ns: %s", NAME, $realtime, what);
  endfunction

  function automatic void note(input string what);
    if (trace) $display("%s: %0.3f ns %s", NAME, $realtime, what);
  endfunction

  // TRANSFER
  bit [7:0]  opcode;
  bit [7:0]  shift;
  int        bits;                // rising clock edges since chip select fell
  bit [23:0] address;
  bit [7:0]  data [$];
  bit        selected;
  bit        pins_flagged;
  bit        clock_flagged;
  bit        drive;
  bit        out_bit;
  int        out_tag;
  realtime   last_rise;
  realtime   last_deselect;

  assign miso = drive ? out_bit : 1'bz;

  always @(negedge cs_n) begin
    // The tolerance covers the crystal offset of a deselect counted in clk_ctrl cycles.
    if ($realtime - last_deselect < deselect_ns - 0.05 && last_deselect > 0)
      flag($sformatf("chip select high for %0.1f ns", $realtime - last_deselect));
    if (sck !== 1'b0) flag("clock not low at chip select, not mode 0");
    selected = 1'b1;
    pins_flagged = 1'b0;
    clock_flagged = 1'b0;
    last_rise = 0;
    bits = 0;
    shift = 0;
    opcode = 0;
    address = 0;
    data.delete();
    pins_high();
  end

  always @(posedge sck) if (selected && cs_n === 1'b0) begin
    if (last_rise > 0 && $realtime - last_rise < MIN_SCK_NS - 0.001 && !clock_flagged) begin
      clock_flagged = 1'b1;
      flag($sformatf("clock period %0.2f ns", $realtime - last_rise));
    end
    last_rise = $realtime;
    pins_high();
    if (mosi !== 1'b0 && mosi !== 1'b1) flag("data in unknown at a clock edge");
    shift = {shift[6:0], mosi === 1'b1};
    bits++;
    if (bits % 8 == 0) take_byte(shift);
  end

  always @(negedge sck) if (selected && cs_n === 1'b0) begin
    int next;
    int tag;
    next = out_value();
    if (next >= 0) begin
      // Invalid from the falling edge until VALID_NS (hold 0 ns), shown as the inverse of the new bit.
      out_tag++;
      tag = out_tag;
      drive = 1'b1;
      out_bit = next == 0;
      #(valid_ns);
      if (tag == out_tag && selected) out_bit = next == 1;
    end
  end

  always @(posedge cs_n) if (selected) begin
    selected = 1'b0;
    drive = 1'b0;
    out_tag++;
    last_deselect = $realtime;
    finish_transfer();
  end

  // Flagged once per transfer.
  function automatic void pins_high();
    if ((wp_n !== 1'b1 || hold_n !== 1'b1) && !pins_flagged) begin
      pins_flagged = 1'b1;
      flag($sformatf("write protect %b, hold %b while selected", wp_n, hold_n));
    end
  endfunction

  function automatic bit known(input bit [7:0] value);
    return value == 8'h03 || value == 8'h06 || value == 8'h02 || value == 8'hD8 || value == 8'h05 || value == 8'h9F;
  endfunction

  // Called with every whole byte shifted in.
  function automatic void take_byte(input bit [7:0] value);
    int index;
    index = bits / 8 - 1;
    if (index == 0) begin
      opcode = value;
      if (busy && value != 8'h05) flag($sformatf("command %02h while busy", value));
      else if (!known(value))
        flag($sformatf("unsupported command %02h", value));
    end else if (index <= 3 && (opcode == 8'h03 || opcode == 8'h02 || opcode == 8'hD8)) begin
      address = {address[15:0], value};
    end else if (opcode == 8'h02) begin
      data.push_back(value);
    end
  endfunction

  // Output bit for the falling edge after `bits` rising edges, -1 if the command shifts none out.
  function automatic int out_value();
    int k;
    bit [7:0] value;
    if (busy && opcode != 8'h05) return -1;
    case (opcode)
      8'h03: begin
        if (bits < 32) return -1;
        k = bits - 32;
        value = mem[(address + k / 8) % SIZE];
        if (k % 8 == 0) reads++;
      end
      8'h05: begin
        if (bits < 8) return -1;
        k = bits - 8;
        value = {6'b0, wel, busy};
      end
      8'h9F: begin
        if (bits < 8) return -1;
        k = bits - 8;
        value = jedec_id[23 - 8 * ((k / 8) % 3) -: 8];
      end
      default: return -1;
    endcase
    return int'(value[7 - k % 8]);
  endfunction

  function automatic void finish_transfer();
    int count;
    bit [7:0] page_offset;
    if (bits % 8 != 0) begin
      if (cut_allowed) begin
        cuts++;
        note($sformatf("cut after %0d bits", bits));
      end else begin
        flag($sformatf("transfer of %0d bits, not whole bytes", bits));
      end
      return;
    end
    if (bits == 0 || (busy && opcode != 8'h05)) return;
    case (opcode)
      8'h06: begin
        if (bits != 8) flag($sformatf("write enable of %0d bytes", bits / 8));
        else if (!deaf) wel = 1'b1;
      end
      8'h02: begin
        count = data.size();
        page_offset = address[7:0];
        if (!wel) flag("page program without write enable");
        else if (bits < 40) flag("page program without data");
        else begin
          if (count > 256) flag($sformatf("page program of %0d bytes", count));
          else if (page_offset + count > 256)
            flag($sformatf("page program of %0d bytes at %06h crosses the page", count, address));
          // Like the part: the address wraps inside the page and the last 256 bytes are kept.
          for (int i = (count > 256 ? count - 256 : 0); i < count; i++)
            pending_data[(page_offset + i) % 256] = data[i];
          pending_mask = '0;
          for (int i = (count > 256 ? count - 256 : 0); i < count; i++)
            pending_mask[(page_offset + i) % 256] = 1'b1;
          pending_page = {address[23:8], 8'h00};
          pending_erase = 1'b0;
          programs++;
          note($sformatf("program %06h, %0d bytes", address, count));
          start_busy(program_ns);
        end
      end
      8'hD8: begin
        if (!wel) flag("sector erase without write enable");
        else if (bits != 32) flag($sformatf("sector erase of %0d bytes", bits / 8));
        else begin
          pending_page = {address[23:16], 16'h0000};
          pending_erase = 1'b1;
          erases++;
          note($sformatf("erase %06h", address));
          start_busy(erase_ns);
        end
      end
      8'h03, 8'h9F, 8'h05: begin
        if ((opcode == 8'h03 && bits < 32)) flag($sformatf("read of %0d bytes without its address", bits / 8));
      end
      default: ;
    endcase
  endfunction

  // PROGRAM AND ERASE
  function automatic void start_busy(input real duration);
    busy = 1'b1;
    busy_start = $realtime;
    busy_end = $realtime + duration;
  endfunction

  // A hang found at the end of the nominal time holds busy until it is cleared.
  initial forever begin
    wait (busy);
    #(busy_end - busy_start);
    if (hang) wait (!hang);
    complete();
  end

  function automatic void complete();
    if (pending_erase) begin
      for (int i = 0; i < 65536; i++) mem[(pending_page + i) % SIZE] = 8'hFF;
    end else begin
      for (int i = 0; i < 256; i++)
        if (pending_mask[i]) mem[(pending_page + i) % SIZE] &= pending_data[i];
    end
    note($sformatf("%s %06h done", pending_erase ? "erase" : "program", pending_page));
    busy = 1'b0;
    wel = 1'b0;
  endfunction

endmodule
