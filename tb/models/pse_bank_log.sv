// Bank write log
package pse_bank_log;

  typedef struct {
    realtime at;
    string   where;
    int      address;
    logic [63:0] data;
  } write_t;

  // Filled by the fakeram7_128x64 model and read by the partition bench
  write_t writes[$];

  // Keep the log off unless a bench asks for it, because the top has 66 banks
  bit enabled = 1'b0;

  function automatic realtime now();
    return $realtime;
  endfunction

  function automatic void record(string where, int address, logic [63:0] data);
    write_t entry;
    if (!enabled) return;
    entry.at = now();
    entry.where = where;
    entry.address = address;
    entry.data = data;
    writes.push_back(entry);
  endfunction

endpackage
