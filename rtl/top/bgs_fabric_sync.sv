// Fabric half of the crossings from the core domain
module bgs_fabric_sync (
  input  logic fabric_clk,
  input  logic hresetn,
  input  logic core_rst_n,
  input  logic core_busy,
  input  logic core_accept,
  input  logic acknowledge_toggle,
  input  logic done_toggle,
  output logic core_in_reset,
  output logic busy,
  output logic accept,
  output logic acknowledge,
  output logic done
);

  logic core_running;
  logic receive_rst_n;

  // Core reset indication, from the core's distribution register. It reads
  // as in reset until the fabric has seen the core running.
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_core_reset (
    .clk  (fabric_clk),
    .rst_n(hresetn),
    .d    (core_rst_n),
    .q    (core_running)
  );

  assign core_in_reset = ~core_running;
  assign receive_rst_n = hresetn & core_running;

  // toggles. The core reset never clears the acknowledge toggle, so only the
  // done receiver is held in reset with the core.
  bgs_toggle_receive u_acknowledge (
    .clk        (fabric_clk),
    .rst_n      (hresetn),
    .toggle     (acknowledge_toggle),
    .event_pulse(acknowledge)
  );

  bgs_toggle_receive u_done (
    .clk        (fabric_clk),
    .rst_n      (receive_rst_n),
    .toggle     (done_toggle),
    .event_pulse(done)
  );

  // levels
  sync_2ff u_busy (
    .clk  (fabric_clk),
    .rst_n(hresetn),
    .d    (core_busy),
    .q    (busy)
  );

  sync_2ff u_accept (
    .clk  (fabric_clk),
    .rst_n(hresetn),
    .d    (core_accept),
    .q    (accept)
  );

endmodule
