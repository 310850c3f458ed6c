// D stepping change on the C netlist
// Every input is a net that the C netlist already has, found by its
// function, and each output is a changed register's new next state.
module d_patch (
  input  logic       core_reset,
  input  logic       write_errors_clear_or_reset,
  input  logic       order_errors_clear_or_reset,
  input  logic       record_errors_clear_or_reset,
  input  logic       write_error_event,
  input  logic       order_error_event,
  input  logic [2:0] record_error_events,
  input  logic       commit,
  input  logic       held_write,
  input  logic       address_76_low,
  input  logic       address_5,
  input  logic       address_4,
  input  logic       address_3210_low,

  input  logic       write_errors_next,
  input  logic       order_errors_next,
  input  logic [2:0] record_errors_next,
  input  logic [1:0] held_rdata_next,
  input  logic       held_error_next,

  output logic       write_errors_new,
  output logic       order_errors_new,
  output logic [2:0] record_errors_new,
  output logic [1:0] held_rdata_new,
  output logic       held_error_new
);

  logic revision;

  // Keep the clearing cycle's events
  // The present next state is 0 in a clearing cycle, so an OR adds the
  // events and leaves every other cycle as it was. Reset still wins.
  assign write_errors_new = write_errors_next || (write_errors_clear_or_reset && !core_reset && write_error_event);
  assign order_errors_new = order_errors_next || (order_errors_clear_or_reset && !core_reset && order_error_event);
  assign record_errors_new = record_errors_next
      | ({3{record_errors_clear_or_reset && !core_reset}} & record_error_events);

  // Answer the revision
  // At the C stepping 0x30 reads 0 into the holding register with an error.
  assign revision = commit && address_76_low && address_5 && address_4 && address_3210_low;
  assign held_rdata_new = held_rdata_next | {2{revision}};
  assign held_error_new = held_error_next && !(revision && !held_write);

endmodule
