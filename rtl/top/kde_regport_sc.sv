// ----------------------------------------------------------------------------
// kde_regport_sc.sv : register port, slow-control side
// ----------------------------------------------------------------------------
module kde_regport_sc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_running,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,

  output logic        request,
  output logic        request_we,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_err
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  logic acknowledge_sync;
  logic core_running_sync;

  kde_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  kde_sync u_core_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (core_running_sync)
  );

  // --------------------------------------------------------------------------
  // Request to the core
  // --------------------------------------------------------------------------
  logic        request_q;
  logic        request_we_q;
  logic [15:0] request_addr_q;
  logic [31:0] request_wdata_q;
  logic        cfg_ack_q;
  logic        accept;
  logic        complete;

  // A new request waits until the core has dropped the previous acknowledge.
  // An acknowledge left over from a transfer cut short by an sc reset is
  // never taken for the next one, and no request is taken during the reset.
  assign accept   = rst_n && cfg_req && !cfg_ack_q && !request_q && !acknowledge_sync;
  assign complete = request_q && acknowledge_sync && core_running_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (accept) begin
      request_q <= 1'b1;
    end else if (complete) begin
      request_q <= 1'b0;
    end
  end

  // Command held until the next request is taken. The core may still decode
  // it for a few core cycles after an sc reset, so it has no reset.
  always_ff @(posedge clk) begin
    if (accept) begin
      request_we_q    <= cfg_we;
      request_addr_q  <= cfg_addr;
      request_wdata_q <= cfg_wdata;
    end
  end

  assign request       = request_q;
  assign request_we    = request_we_q;
  assign request_addr  = request_addr_q;
  assign request_wdata = request_wdata_q;

  // --------------------------------------------------------------------------
  // Response to the master
  // --------------------------------------------------------------------------
  logic [31:0] cfg_rdata_q;
  logic        cfg_err_q;

  // The acknowledge stays up through a core reset until the master drops
  // its request, because that transfer has completed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
    end else if (complete) begin
      cfg_ack_q <= 1'b1;
    end else if (!cfg_req) begin
      cfg_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata_q <= '0;
      cfg_err_q   <= 1'b0;
    end else if (complete) begin
      cfg_rdata_q <= response_rdata;
      cfg_err_q   <= response_err;
    end
  end

  assign cfg_ack   = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;
  assign cfg_err   = cfg_err_q;

endmodule
