// ----------------------------------------------------------------------------
// tpe_mem_trace_pkg.sv
// Macro access records read by the testbench
// ----------------------------------------------------------------------------

package tpe_mem_trace_pkg;

  typedef struct {
    longint unsigned time_ps;
    string           instance_name;
    bit              is_write;
    int unsigned     address;
    logic [127:0]    data;
  } mem_event_t;

  // the bench drains these every cycle
  mem_event_t events[$];
  bit         record_reads = 1'b0;
  bit         enabled = 1'b1;

  function automatic void record(input string instance_name, input bit is_write,
                                 input int unsigned address, input logic [127:0] data);
    mem_event_t event_entry;
    if (!enabled)
      return;
    if (!is_write && !record_reads)
      return;
    event_entry.time_ps       = $time;
    event_entry.instance_name = instance_name;
    event_entry.is_write      = is_write;
    event_entry.address       = address;
    event_entry.data          = data;
    events.push_back(event_entry);
  endfunction

endpackage
