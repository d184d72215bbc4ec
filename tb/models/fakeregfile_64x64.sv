// Behavioural model of the 64 x 64 register file, one read and one write port.
`ifndef SYNTHESIS
// ACCESS COUNTS
// Simulation only, since yosys reads these models too. The testbench finds
// each instance by its path and reads its counts here.
package fakeregfile_64x64_counts;

  localparam int SIZE = 16;

  int          instances = 0;
  string       path   [SIZE];
  int unsigned reads  [SIZE];
  int unsigned writes [SIZE];

  function automatic int add_instance(string name);
    if (instances == SIZE) $fatal(1, "fakeregfile_64x64: more than %0d instances", SIZE);
    path[instances]   = name;
    reads[instances]  = 0;
    writes[instances] = 0;
    instances++;
    return instances - 1;
  endfunction

  function automatic void count_read(int index);
    reads[index] += 1;
  endfunction

  function automatic void count_write(int index);
    writes[index] += 1;
  endfunction

endpackage
`endif

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] mem [0:63];

  always_ff @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

`ifndef SYNTHESIS
  // ACCESS COUNTS
  import fakeregfile_64x64_counts::*;

  int count_index;

  initial count_index = add_instance($sformatf("%m"));

  always @(posedge wclk)
    if (wen_in) count_write(count_index);

  always @(posedge rclk)
    if (ren_in) count_read(count_index);
`endif

endmodule
