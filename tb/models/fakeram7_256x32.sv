// fakeram7_256x32 simulation model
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
  string entry;
  int first;
  int index;
  bit named;

  // stick one data bit at 1 where an entry of +ram_fault names this module, or a suffix of this
  // instance's path; entries are separated by commas
  initial begin
    stuck = '0;
    index = 0;
    named = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("ram_fault=%s", target)) begin
      first = 0;
      for (int i = 0; i <= target.len(); i++) begin
        if (i == target.len() || target[i] == 8'h2C) begin
          entry = target.substr(first, i - 1);
          first = i + 1;
          if (entry.len() > 0 && entry.len() <= path.len()
              && (entry == "fakeram7_256x32" || path.substr(path.len() - entry.len(), path.len() - 1) == entry))
            named = 1'b1;
        end
      end
    end
    if (named) begin
      void'($value$plusargs("ram_fault_bit=%d", index));
      stuck[index % 32] = 1'b1;
      $display("%m: data bit %0d stuck at 1", index % 32);
    end
  end

  // registered read, one cycle after the access; rd_out holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in | stuck;
      rd_out <= mem[addr_in] | stuck;
    end
  end

endmodule
