`timescale 1ns / 1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [63:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [63:0] memory [256];
  int macro_id;
  amu_bench_pkg::poke_t taken[$];

  function automatic logic [63:0] idle_value();
    if (amu_bench_pkg::idle_x) return 'x;
    return {$urandom, $urandom};
  endfunction

  initial begin
    macro_id = amu_bench_pkg::register_macro($sformatf("%m"));
    for (int row = 0; row < 256; row++) memory[row] = {$urandom, $urandom};
  end

  always @(posedge clk) begin
    if (amu_bench_pkg::poke_count != 0 && amu_bench_pkg::take_pokes(macro_id, taken) != 0) begin
      foreach (taken[i]) begin
        if (taken[i].preload) memory[taken[i].address] = taken[i].mask;
        else memory[taken[i].address] = memory[taken[i].address] ^ taken[i].mask;
      end
    end

    // Unknown controls spoil the whole array, as on the kit's model
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || $isunknown(we_in) || $isunknown(addr_in))) begin
      for (int row = 0; row < 256; row++) memory[row] = 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      amu_bench_pkg::record(macro_id, we_in, int'(addr_in), wd_in);
      if (we_in) begin
        memory[addr_in] = wd_in;
        rd_out <= idle_value();
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= idle_value();
    end
  end

endmodule
