// Timing parameters and CONFIG sequencing. A CONFIG taken on port 0 is
// stored as pending, which holds every port's headers. Once the ports, the
// request crossbar and all schedulers have reported idle for IDLE_CYCLES
// cycles in a row, the parameters are loaded and port 0 reports config_done.
// The idle run covers the one-cycle hand-overs between the units, in which a
// request can be in none of the idle reports.
module cms_config
  import cms_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    cfg_valid,
  input  params_t                 cfg_params,
  output logic                    hold_headers,
  output logic                    configured,
  output logic                    config_done,
  output logic                    config_wait,
  input  logic [NUM_PORTS-1:0]    port_idle,
  input  logic                    xbar_idle,
  input  logic [NUM_CHANNELS-1:0] sched_idle,
  output params_t                 params
);

  localparam int IDLE_CYCLES = 3;

  logic       pending_q;
  params_t    pending_params_q;
  logic [1:0] idle_count_q;
  logic       all_idle;
  logic       load;

  assign all_idle = (&port_idle) & xbar_idle & (&sched_idle);
  assign load = pending_q && all_idle && (idle_count_q == 2'(IDLE_CYCLES - 1));

  // Pending CONFIG
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else if (cfg_valid) begin
      pending_q <= 1'b1;
    end else if (load) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      pending_params_q <= cfg_params;
    end
  end

  // Idle run
  always_ff @(posedge clk) begin
    if (reset || !pending_q || !all_idle || load) begin
      idle_count_q <= '0;
    end else if (idle_count_q != 2'(IDLE_CYCLES - 1)) begin
      idle_count_q <= idle_count_q + 2'd1;
    end
  end

  // Parameters in use
  always_ff @(posedge clk) begin
    if (reset) begin
      params <= PARAMS_RESET;
      configured <= 1'b0;
    end else if (load) begin
      params <= pending_params_q;
      configured <= 1'b1;
    end
  end

  // Schedulers hold back refreshes that can wait, so that a CONFIG is not kept waiting
  assign config_wait = pending_q;

  assign config_done = load;
  assign hold_headers = pending_q | cfg_valid;

endmodule
