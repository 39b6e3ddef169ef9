// SPI master of the configuration flash, mode 0, one bit every two clk_ctrl cycles.
module awg_flash_spi (
  input  logic       clk_ctrl,
  input  logic       rst_ctrl,

  input  logic       start,          // begin a transfer, taken only while ready
  input  logic [7:0] tx_byte,
  input  logic       tx_last,        // tx_byte ends the transfer
  output logic       take,           // tx_byte and tx_last are taken in this cycle
  output logic       rx_valid,
  output logic [7:0] rx_byte,
  output logic       done,           // flash_cs_n rose, with rx_valid of the last byte

  output logic       flash_clk,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso
);

  localparam int GAP_CYCLES = 4;

  typedef enum logic [1:0] {IDLE, SHIFT, FINISH} spi_state_t;
  spi_state_t state;

  logic [2:0] bit_count;
  logic [6:0] tx_shift;
  logic       last;
  logic [2:0] gap;
  logic       ready, byte_end;

  assign ready    = state == IDLE && gap == 3'(GAP_CYCLES - 1);
  assign byte_end = state == SHIFT && flash_clk && bit_count == 3'd0;
  assign take     = (start && ready) || (byte_end && !last);

  // TRANSMIT AND CLOCK
  // MOSI changes on the edge that drives the clock low, and on the edge
  // that lowers chip select for the first bit.
  always_ff @(posedge clk_ctrl) begin
    done <= 1'b0;

    if (rst_ctrl) begin
      state      <= IDLE;
      flash_cs_n <= 1'b1;
      flash_clk  <= 1'b0;
      flash_mosi <= 1'b0;
      gap        <= '0;
    end else begin
      case (state)
        IDLE:
          if (take) begin
            flash_cs_n <= 1'b0;
            flash_mosi <= tx_byte[7];
            tx_shift   <= tx_byte[6:0];
            last       <= tx_last;
            bit_count  <= 3'd7;
            state      <= SHIFT;
          end else if (!ready) begin
            gap <= gap + 3'd1;
          end

        SHIFT:
          if (!flash_clk) begin
            flash_clk <= 1'b1;
          end else begin
            flash_clk <= 1'b0;
            if (bit_count != 0) begin
              flash_mosi <= tx_shift[6];
              tx_shift   <= {tx_shift[5:0], 1'b0};
              bit_count  <= bit_count - 3'd1;
            end else if (!last) begin
              flash_mosi <= tx_byte[7];
              tx_shift   <= tx_byte[6:0];
              last       <= tx_last;
              bit_count  <= 3'd7;
            end else begin
              state <= FINISH;
            end
          end

        default: begin
          flash_cs_n <= 1'b1;
          gap        <= '0;
          done       <= 1'b1;
          state      <= IDLE;
        end
      endcase
    end
  end

  // RECEIVE
  // The input register takes the pin on the edge that drives the clock low,
  // a full clock period after the flash shifted the bit out.
  logic       miso_q, sample, sample_end;
  logic [6:0] rx_shift;

  always_ff @(posedge clk_ctrl) begin
    miso_q     <= flash_miso;
    sample     <= state == SHIFT && flash_clk && !rst_ctrl;
    sample_end <= byte_end && !rst_ctrl;
    rx_valid   <= 1'b0;

    if (sample) rx_shift <= {rx_shift[5:0], miso_q};
    if (sample_end && !rst_ctrl) begin
      rx_valid <= 1'b1;
      rx_byte  <= {rx_shift, miso_q};
    end
  end

endmodule
