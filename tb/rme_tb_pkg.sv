// Requests from the runs to the testbench's command server
package rme_tb_pkg;
  import rme_model_pkg::*;

  localparam int REQUEST_CFG_WRITE = 1;
  localparam int REQUEST_CFG_READ = 2;
  localparam int REQUEST_LEASE_READ = 3;
  localparam int REQUEST_OWNER_READ = 4;
  localparam int REQUEST_STATUS = 5;
  localparam int REQUEST_CHECK_COUNTER = 6;
  localparam int REQUEST_READ_COUNTER = 7;
  localparam int REQUEST_GRANT = 8;
  localparam int REQUEST_REMAP = 9;
  localparam int REQUEST_REVOKE = 10;
  localparam int REQUEST_FINISH = 11;
  localparam int REQUEST_ACKNOWLEDGE = 12;
  localparam int REQUEST_WAIT_NOTICE = 13;
  localparam int REQUEST_DRAIN = 14;
  localparam int REQUEST_BAD_PACKET = 15;

  class bench_request;
    int kind;
    int head;
    int host_extent;
    int extent;
    int destination;
    bit read_permission;
    bit write_permission;
    logic [47:0] expiry;
    int expected;
    int final_status;
    int address;
    logic [63:0] value;
    longint count;
    longint timeout_cycles;
    bit busy_known;
    string what;
    slot_job job;
    int answered;
    bit done;
  endclass
endpackage
