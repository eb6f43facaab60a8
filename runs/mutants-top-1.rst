mutants-top-1: mutation check of crd_top
=========================================

``signoff run signoff/crd_top.toml --only mutants`` at commit c108d51, 933 s.

::

    FAIL  mutants      1 of 2 items passed, 933 s
      fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
      control:  85 % (at least 70), 17 of 20 caught

The equivalence proofs of the survivors did not run (Yosys was killed while
mapping a 64-bit adder of the flattened top), so every survivor counts.

========================================================== ================================================
survivor                                                   answer
========================================================== ================================================
engine check control, slot map bit of the kept record      a case set in which every pattern wins, in late passes too
BIST collar compare enabled during functional reads        read MBIST_STATUS again after traffic that follows a passing run
March C- address order forced ascending                    needs a memory with an order-sensitive fault; no test
syndrome sign rotator select bit of engine 2 stuck at 0    a case set in which pattern 2 wins
result counter bit 27                                      needs 2^27 results; no test
ranking merge comparison forced true (two mutants)         a directed ranking case set
AHB slave, ERROR_LAST state inverted in the address path   not yet analysed
engine fetch in flight stuck at 1                          not yet analysed
========================================================== ================================================

The better tests are being added to the bench; until they land, the check stays
in ``signoff/pending``.
