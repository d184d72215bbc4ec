// Register port request and acknowledge on the cfg_clk side of the crossing.
module megrim_cdc_handshake (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_rst_seen,
  input  logic        scan_en,
  // register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // core side
  output logic        req_level,
  output logic        hold_we,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACKED,
    DROP
  } state_t;

  state_t      state_q;
  logic        req_in_q;
  logic        hold_clk;
  logic        hold_we_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        ack_sync;
  logic        req_level_q;
  logic        ack_q;
  logic [31:0] rdata_q;

  // PIN CAPTURE
  // Address and data are captured straight into the hold registers, which
  // freeze from the launch of a request until the port is idle again.
  always_ff @(posedge cfg_clk) begin
    req_in_q <= reg_req;
  end

  megrim_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (state_q == IDLE),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we_q    <= reg_we;
    hold_addr_q  <= reg_addr;
    hold_wdata_q <= reg_wdata;
  end

  assign hold_we    = hold_we_q;
  assign hold_addr  = hold_addr_q;
  assign hold_wdata = hold_wdata_q;

  // ACKNOWLEDGE SYNCHRONIZER
  megrim_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (cfg_clk),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  // HANDSHAKE
  // A request launched before a core reset is seen is acknowledged at once
  // with zero data and its request withdrawn, because the core drops its
  // half of the handshake in reset. An acknowledged request is withdrawn too,
  // even while reg_req stays high, since the core clears its acknowledge in
  // reset and would take a level still high afterwards as a new request. The
  // level falls at most 3 cfg_clk cycles after core_rst_n falls, and the core
  // leaves reset no sooner than 4 cfg_clk cycles after it falls.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state_q     <= IDLE;
      req_level_q <= 1'b0;
      ack_q       <= 1'b0;
      rdata_q     <= 32'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_in_q && !core_rst_seen && !ack_sync) begin
            state_q     <= WAIT;
            req_level_q <= 1'b1;
          end
        end
        WAIT: begin
          if (core_rst_seen) begin
            state_q     <= ACKED;
            req_level_q <= 1'b0;
            ack_q       <= 1'b1;
            rdata_q     <= 32'd0;
          end else if (ack_sync) begin
            state_q <= ACKED;
            ack_q   <= 1'b1;
            rdata_q <= core_rdata;
          end
        end
        ACKED: begin
          if (!req_in_q || core_rst_seen) begin
            req_level_q <= 1'b0;
          end
          if (!req_in_q) begin
            state_q <= DROP;
          end
        end
        DROP: begin
          if (!ack_sync) begin
            state_q <= IDLE;
            ack_q   <= 1'b0;
          end
        end
      endcase
    end
  end

  assign req_level = req_level_q;
  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

endmodule
