// Bank write log
package pse_bank_log;

  typedef struct {
    realtime at;
    string  where;
    int     address;
    logic [63:0] data;
  } write_t;

  // Filled by the fakeram7_128x64 model; read by the partition bench
  write_t writes[$];
  bit enabled = 1'b1;

  function automatic void record(string where, int address, logic [63:0] data, realtime at);
    write_t entry;
    if (!enabled) return;
    entry.at = at;
    entry.where = where;
    entry.address = address;
    entry.data = data;
    writes.push_back(entry);
  endfunction

endpackage
