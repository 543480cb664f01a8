`timescale 1ns/1ps

module fakeram_256x128
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 128;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   // the error injection below writes the array from a second process,
   // away from clock edges, so the clocked write and it never collide.
   // verilator lint_off MULTIDRIVEN
   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];
   // verilator lint_on MULTIDRIVEN

   import bench_hooks_pkg::*;

   integer instance_id;
   integer j;

   initial instance_id = register_ram($sformatf("%m"));

   // access
   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if (corrupt_mem_on_X_p &&
             ((^we_in === 1'bx) || (^addr_in === 1'bx)))
         begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= 'x;
         end
         else if (we_in)
         begin
            mem[addr_in] <= wd_in;
            ram_writes[instance_id] = ram_writes[instance_id] + 1;
         end
         else
         begin
            ram_reads[instance_id] = ram_reads[instance_id] + 1;
            ram_last_read_address[instance_id] = addr_in;
         end
         rd_out <= mem[addr_in];
      end
      else
      begin
         rd_out <= 'x;
      end
   end

   // error injection
   always @(inject_serial)
   begin
      if (inject_ram == instance_id)
      begin
         mem[inject_address] <= mem[inject_address] ^ inject_mask[BITS-1:0];
         inject_done = inject_done + 1;
      end
   end

endmodule
