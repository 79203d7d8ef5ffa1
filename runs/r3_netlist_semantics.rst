Record r3: the RTL as synthesis reads it failed the bench
=========================================================

The sign-off's mutant check first simulates the RTL as Yosys reads it, with
no mutant on. On the integrated RTL every run failed there while the same
source passed in Verilator:

::

  error run: with no mutant on, run test=workload of geranium_pucch_tb does not pass
  on the RTL as Yosys reads it: BENCH FAIL [8876000] report 1 (occasion 0, tag 11):
  whitened expected 1 got 0

Each unit was then swapped, one at a time, for its Yosys-read form in the
top-level bench. Two units failed: ``llr_writer`` and, within the polar
decoder, ``polar_copy``. The unit bench of the LLR writer showed only the
low byte of each merged word written. Both units assigned to an indexed
part-select whose index came from data (``merge[16 * lane +: 8]`` inside a
function, and ``write_data[8 * (4 * word + i) +: 8]``), and ``polar_copy``
also shifted a 5-bit concatenation inside a size cast, whose width the two
readers took differently.

Both were rewritten with constant part-selects under a compare of the index,
and the shift operand was widened explicitly. After the change the unit
benches, all bench runs and the swapped units pass on both readers, and the
mutant check could run:

=====================  =============  =============
Mutants caught         before         after
=====================  =============  =============
all modules (30)       not run        23, then 26
control logic (20)     not run        16
=====================  =============  =============

The first figure after the fix is from the bench as it was; the second is
after the bench gained the sweep and lists runs.
