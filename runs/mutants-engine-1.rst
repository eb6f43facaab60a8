mutants-engine-1: mutation check of crd_engine
===============================================

``signoff run signoff/crd_engine.toml --only mutants`` at commit bcf3c53, 497 s,
with the engine tested through the top's bench.

::

    FAIL  mutants      1 of 2 items passed, 497 s
      fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

The control-logic share passed. Of the nine survivors over all modules, six
lie in the BIST collars of the wrapper modules: a bit of a data background
constant, the expected-word polarity register, the compare enable, and the
address-range gate of the 64-word macros. The bench runs BIST only on fault-free
memory models, so a collar that writes and expects the same wrong word, or that
never flags a mismatch, still reports a pass. The others are a plane bit of one
lane's finished record, the spare-slot pointer of the check-memory control, and
the BIST address register. None has been answered yet; the check stays in
``signoff/pending``.

A second run on the final RTL of this release (after ``engine-place-2`` and the
new case sets) drew a slightly different set and again caught 21 of 30 (70%),
with the same kinds of survivor. Three of them are not explained by fault-free
memories: a wrong bit in a write background, a wrong bit in an expected word, and
a compare enable stuck on should each make BIST report a failure, and the bench
checks the BIST status. Either the mutated copy is one the BIST run does not
reach, or the collar's compare is weaker than the unit bench showed. This is the
first thing to analyse next; until then the collars' fault detection at the top
level counts as unverified.

Coverage was measured in the same session (``--only coverage`` on crd_top): 98.9%
of lines and 98.5% of branches.
