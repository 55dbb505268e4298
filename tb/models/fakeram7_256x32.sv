// fakeram7_256x32 simulation model

// A testbench can move the fault during a run. It sets names, a list in the form of +ram_fault,
// and then steps serial.
package fakeram7_256x32_faults;
  string names = "";
  int serial = 0;
endpackage

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];
  logic [31:0] stuck;
  string path;
  string target;
  int index;

  // an entry of a comma-separated list names this module, or a suffix of this instance's path
  function automatic bit named(input string list);
    int first;
    string entry;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == 8'h2C) begin
        entry = list.substr(first, i - 1);
        first = i + 1;
        if (entry.len() > 0 && entry.len() <= path.len()
            && (entry == "fakeram7_256x32" || path.substr(path.len() - entry.len(), path.len() - 1) == entry))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // stick one data bit at 1 if the list names this instance, else free it
  task automatic place_fault(input string list);
    logic [31:0] fault;
    fault = '0;
    if (named(list)) fault[index % 32] = 1'b1;
    if (fault != stuck) begin
      if (fault != '0) $display("%s: data bit %0d stuck at 1", path, index % 32);
      else $display("%s: data bit %0d free again", path, index % 32);
    end
    stuck = fault;
  endtask

  // take the fault from +ram_fault, and +ram_fault_bit for its bit
  initial begin
    stuck = '0;
    index = 0;
    path = $sformatf("%m");
    void'($value$plusargs("ram_fault_bit=%d", index));
    if ($value$plusargs("ram_fault=%s", target)) place_fault(target);
  end

  // move the fault when a testbench steps the serial number
  always @(fakeram7_256x32_faults::serial) begin
    if (fakeram7_256x32_faults::serial != 0) place_fault(fakeram7_256x32_faults::names);
  end

  // registered read, one cycle after the access; rd_out holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in | stuck;
      rd_out <= mem[addr_in] | stuck;
    end
  end

endmodule
