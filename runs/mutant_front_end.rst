Mutant runs and the Yosys front end
===================================

The first mutant run stopped before drawing any mutant, because the
testbench failed on the RTL as Yosys reads it, with no mutant on::

    ERROR mutants  with no mutant on, run test=ecc of llc_bank_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 4417.483 ns
    ... expected status 1 data aaf9125e...5b3b1ed9..., seen status 1 data
    00000000000000000000000000000000 5b3b1ed9...

Every failing response came through the BCH unit, and its upper 128 bits
were zero. The same runs passed on the RTL in Verilator. A differential run
of ``bch_unit`` against its own Yosys netlist (3,000 cycles of random sectors)
showed 942 differing cycles. The cause was one line that assembles the
corrected sector::

    done_data[64 * out_word[lane] +: 64] = out_data[lane];

an indexed part-select on the left whose base comes from a signal. Yosys's
front end made it write nothing for words 2 and 3. A case on the word number
replaced it, and the differential run then showed no difference.

The RTL rule that followed: no indexed part-select on the left with a signal
in its base. The other part-selects of that form in the RTL have loop
constants in their base.
