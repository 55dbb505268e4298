// fakeram_256x128 simulation model
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  logic [127:0] stuck;
  string path;
  string target;
  int index;

  // stick one data bit at 1 where +ram_fault names this module, or a suffix of this instance's path
  initial begin
    stuck = '0;
    index = 0;
    path = $sformatf("%m");
    if ($value$plusargs("ram_fault=%s", target) && target.len() > 0 && target.len() <= path.len()) begin
      if (target == "fakeram_256x128" || path.substr(path.len() - target.len(), path.len() - 1) == target) begin
        void'($value$plusargs("ram_fault_bit=%d", index));
        stuck[index % 128] = 1'b1;
        $display("%m: data bit %0d stuck at 1", index % 128);
      end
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
