// ECO 2 on the release 1.3 base: a format 3 descriptor whose DMRS count does not fit its length
// is refused. The symbol count that the range check reads is forced below 4 for such a pair,
// which the check already refuses for format 3, so no other gate of the check changes.
// Pairs are judged only where the check would pass: DMRS 1, 2 or 4 and 4 to 14 symbols. There
// DMRS 1 and 4 are single bits, 4 symbols is the only count without bit 3, 1 or 0, and fewer
// than 10 is bit 3 clear or bits 2 and 1 both clear.
module eco_rectify (
  input  logic       format3,
  input  logic [3:0] symbols,
  input  logic       dmrs_one,
  input  logic       dmrs_four,
  output logic [3:2] symbols_checked
);

  logic mismatch;

  assign mismatch = format3 && ((dmrs_one && (symbols[3] || symbols[1] || symbols[0]))
                                || (dmrs_four && (!symbols[3] || !(symbols[2] || symbols[1]))));
  assign symbols_checked = mismatch ? 2'b00 : symbols[3:2];

endmodule
