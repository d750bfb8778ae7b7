// Token bank pins for the revision bench. A token bank macro is told from a record buffer by the
// generate block of the store around it.

function automatic int rev_bank_index(string path);
  string text;
  int at;
  int value;
  text = "banks[";
  at = -1;
  for (int i = 0; i + text.len() <= path.len(); i++)
    if (path.substr(i, i + text.len() - 1) == text) begin
      at = i + text.len();
      break;
    end
  if (at < 0)
    return -1;
  value = 0;
  while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
    value = value * 10 + int'(path[at] - "0");
    at++;
  end
  return value;
endfunction

module foehn_rev_token_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);
  int bank;

  initial begin
    bank = rev_bank_index($sformatf("%m"));
    if (bank >= 0)
      foehn_rev_tb.bank_seen[bank] = 1'b1;
  end

  always @(posedge clk)
    if (bank >= 0 && ce_in === 1'b1)
      foehn_rev_tb.token_access(bank, we_in === 1'b1, addr_in, wd_in);
endmodule

bind fakeram_256x64 foehn_rev_token_probe u_rev_token_probe (.*);

// Arc cache line flags, for fills that land after a tag clear. The flags are read before the edge.
module foehn_rev_cache_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         tag_clear,
  input logic         fill_ready,
  input logic [8:0]   fill_line,
  input logic [511:0] line_pending,
  input logic [383:0] emit_line_valid,
  input logic [63:0]  eps_line_valid
);
  always @(posedge clk)
    foehn_rev_tb.cache_step(rst_n === 1'b1, tag_clear === 1'b1, fill_ready === 1'b1, fill_line, line_pending,
                            emit_line_valid, eps_line_valid);
endmodule

bind arc_cache foehn_rev_cache_probe u_rev_cache_probe (.*);
