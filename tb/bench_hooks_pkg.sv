`timescale 1ns/1ps

package bench_hooks_pkg;

  // pll model
  bit pll_force_unlock = 1'b0;

  // sram instances
  localparam int RAM_LIMIT = 64;

  int ram_count = 0;
  string ram_name [RAM_LIMIT];
  longint unsigned ram_reads [RAM_LIMIT];
  longint unsigned ram_writes [RAM_LIMIT];
  int ram_last_read_address [RAM_LIMIT];

  // error injection
  // the bench fills in the target and then bumps inject_serial, which every
  // SRAM model waits on, and only the instance named by inject_ram acts.
  int inject_serial = 0;
  int inject_ram = -1;
  int inject_address = 0;
  bit [127:0] inject_mask = '0;
  int inject_done = 0;

  function automatic int register_ram(string name);
    int id;
    id = ram_count;
    if (id < RAM_LIMIT) begin
      ram_name[id] = name;
      ram_reads[id] = 0;
      ram_writes[id] = 0;
      ram_last_read_address[id] = -1;
      ram_count = id + 1;
    end
    else begin
      $display("BENCH FAIL more than %0d SRAM instances", RAM_LIMIT);
    end
    return id;
  endfunction

  function automatic void clear_ram_counts();
    for (int id = 0; id < RAM_LIMIT; id++) begin
      ram_reads[id] = 0;
      ram_writes[id] = 0;
      ram_last_read_address[id] = -1;
    end
  endfunction

  function automatic longint unsigned total_reads();
    longint unsigned total;
    total = 0;
    for (int id = 0; id < ram_count; id++)
      total += ram_reads[id];
    return total;
  endfunction

  function automatic void request_injection(int ram, int address, bit [127:0] mask);
    inject_ram = ram;
    inject_address = address;
    inject_mask = mask;
    inject_serial = inject_serial + 1;
  endfunction

endpackage
