mutants-top-2: mutation check of crd_top after better tests
============================================================

Survivors of ``mutants-top-1`` were answered with new tests, written from the
specification and the survivors' described behaviour:

* a case set ``patterns`` in which every pattern wins once in passes 0 to 3 and
  once in passes 4 to 11, checked in the ``cases`` run;
* a case set ``ranking`` of 29 built snapshots (a later half beat beating
  everything before, the three bits in one half beat or spread over three beats,
  lanes 31/32 and 0/63, ties across halves and beats, -64 against 63), run at an
  iteration cap of 1 in the ``ahb`` run;
* a read of MBIST_STATUS after traffic that follows a passing BIST run, in the
  ``bist`` run.

``signoff run signoff/crd_top.toml --only mutants``::

    fail all: 83.3 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The draw moved with the RTL changes of ``engine-place-2``, and the equivalence
proofs did not finish (Yosys was killed at about 21 GB), so every survivor counts.
A second run on the final RTL and bench of this release (991 s) gave the same
score and the same survivors, with the control share at 19 of 20.
The mutant of the reloaded record and both ranking-merge mutants are now caught.

========================================================== ================================================
survivor                                                   status
========================================================== ================================================
BIST collar compare enabled in mission mode (engine 3)     survives the status read after traffic; open
check-macro collar fail flag held in reset (engine 2)      needs a memory with a fault; open
bit 3 of a lane's finished magnitude (engine 2)            pattern 2 wins twice, not enough; open
AHB slave, ERROR_LAST state in the address path            open
March C- address order forced ascending                    needs an order-sensitive memory fault
results counter bit 27                                     needs 2^27 results
========================================================== ================================================

A memory model with a fault that the bench can switch on (through a variable in
a package of the bench) would answer the collar survivors and the March order.
