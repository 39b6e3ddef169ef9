// Long tones through one channel region, driven from a command file, every DAC code written out.

`ifndef UNIT
`define UNIT awg_region_a
`endif

module tb_spurs;

  localparam int LANES    = 8;
  localparam int HOP_LEAD = 16;

  logic         clk = 1'b0;
  logic         rst;
  logic [19:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_write, bus_read;
  logic [31:0]  bus_rdata;
  logic         bus_rvalid;
  logic [8:0]   hop_index;
  logic         hop_load, hop_apply, play, shot_start, late_half, mute;
  logic [2:0]   lo_select;
  logic [31:0]  lo_phase_a, lo_phase_b;
  logic [111:0] dac_lane;

  `UNIT dut (
    .clk_sample (clk),
    .rst_sample (rst),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_write  (bus_write),
    .bus_read   (bus_read),
    .bus_rdata  (bus_rdata),
    .bus_rvalid (bus_rvalid),
    .hop_index  (hop_index),
    .hop_load   (hop_load),
    .hop_apply  (hop_apply),
    .play       (play),
    .shot_start (shot_start),
    .late_half  (late_half),
    .mute       (mute),
    .lo_select  (lo_select),
    .lo_phase_a (lo_phase_a),
    .lo_phase_b (lo_phase_b),
    .dac_lane   (dac_lane)
  );

  always #4 clk = ~clk;

  string       command_file, code_file, op;
  int          command_fd, code_fd, fields, shots;
  logic [31:0] address, data;
  int          late, length, dump, count;

  // Outputs are taken on the falling edge before the inputs of that cycle change.
  task automatic write_codes();
    $fwrite(code_fd, "%0d %0d %0d %0d %0d %0d %0d %0d\n",
            $signed(dac_lane[13:0]), $signed(dac_lane[27:14]), $signed(dac_lane[41:28]), $signed(dac_lane[55:42]),
            $signed(dac_lane[69:56]), $signed(dac_lane[83:70]), $signed(dac_lane[97:84]), $signed(dac_lane[111:98]));
  endtask

  initial begin
    if (!$value$plusargs("commands=%s", command_file) || !$value$plusargs("codes=%s", code_file)) begin
      $display("FAIL give +commands= and +codes=");
      $finish;
    end
    command_fd = $fopen(command_file, "r");
    code_fd = $fopen(code_file, "w");
    if (command_fd == 0 || code_fd == 0) begin
      $display("FAIL cannot open %s or %s", command_file, code_file);
      $finish;
    end

    {bus_write, bus_read, hop_load, hop_apply, play, shot_start, late_half, mute} = '0;
    {bus_addr, bus_wdata, hop_index, lo_select} = '0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (40) @(negedge clk);

    // COMMANDS
    shots = 0;
    while ($fscanf(command_fd, "%s", op) == 1) begin
      case (op)
        "w": begin
          fields = $fscanf(command_fd, "%h %h", address, data);
          @(negedge clk);
          bus_write = 1'b1;
          bus_addr  = address[19:0];
          bus_wdata = data;
          @(negedge clk);
          bus_write = 1'b0;
        end

        "i": begin
          fields = $fscanf(command_fd, "%d", count);
          repeat (count) @(negedge clk);
        end

        "s": begin
          // s <late half> <samples with play> <rows written from the shot_start row>
          fields = $fscanf(command_fd, "%d %d %d", late, length, dump);
          @(negedge clk);
          hop_load  = 1'b1;
          hop_index = '0;
          @(negedge clk);
          hop_load = 1'b0;
          repeat (HOP_LEAD - 2) @(negedge clk);
          for (int row = 0; row < dump; row++) begin
            @(negedge clk);
            write_codes();
            hop_apply  = (row == 0);
            shot_start = (row == 0);
            late_half  = (row == 0) && late != 0;
            play       = row < length;
          end
          play = 1'b0;
          shots++;
        end

        default: begin
          $display("FAIL unknown command %s", op);
          $finish;
        end
      endcase
    end

    $fclose(code_fd);
    $display("shots %0d", shots);
    $finish;
  end

endmodule
