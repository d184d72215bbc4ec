// Behavioural model of the 128 x 64 single-port SRAM.
`ifndef SYNTHESIS
// ACCESS COUNTS
// Simulation only, since yosys reads these models too. The testbench finds
// each instance by its path and reads its counts here.
package fakeram7_128x64_counts;

  localparam int SIZE = 4;

  int          instances = 0;
  string       path   [SIZE];
  int unsigned reads  [SIZE];
  int unsigned writes [SIZE];

  function automatic int add_instance(string name);
    if (instances == SIZE) $fatal(1, "fakeram7_128x64: more than %0d instances", SIZE);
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

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [63:0] mem [0:127];

  // A write replaces the word and leaves rd_out as it was.
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end

`ifndef SYNTHESIS
  // ACCESS COUNTS
  import fakeram7_128x64_counts::*;

  int count_index;

  initial count_index = add_instance($sformatf("%m"));

  always @(posedge clk)
    if (ce_in) begin
      if (we_in) count_write(count_index);
      else count_read(count_index);
    end
`endif

endmodule
