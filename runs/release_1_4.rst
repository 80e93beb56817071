.. ============================================================================
.. release_1_4.rst : release 1.4 work: metal-only functional ECO of the top
..                   for findings F-1 to F-3
.. ============================================================================

=====================================================
Release 1.4: the top's functional ECO
=====================================================

Release 1.4 fixes the interface specification's findings F-1, F-2 and F-3
(doc/interface.rst, section 6) on release 1.3's routed top, in metal only,
with spare cells. F-4 and F-5 are settled in the specification's text. The
tile does not change. Release 1.3's RTL, bench, model, scenarios and
constraints stay as they are; every change is a patch in eco/ (eco/rtl.patch,
eco/bench.patch) that make applies to a copy of the tree (build/eco/src).

The runs below were made on a copy of run release_1_3's build (its tile
and top folders and its sign-off reports, /var/cache build folder of the
work), at 8 threads unless a figure says otherwise. The release run itself
(``make signoff`` from an empty build) is not yet made.

1. Specification
================

doc/interface.rst states the outcome that release 1.4 gives in each case
before the RTL patch: F-1 in sections 3.1 and 5.1 (forwarded packets whole
and in order, two ``ring_clk`` cycles from arrival at most, worked case
h+6 and h+7), F-2 in sections 3.2, 3.3 and 5.5 (LTS words 1 and 2 read 0
until a word-0 read), F-3 in sections 4, 5.2 and 5.4 (a dropped ring commit
is pending again, relaunched or merged into the next window update,
counted once; STATUS bit 7 timing), F-4 in section 5.3 and F-5 in sections
3.1, 5.1 and 5.5. Section 6 gives each finding's state.

2. Tests
========

eco/bench.patch adds 36 tests as extra phases of the locked bench's runs
(design review, section 5.4, lists them by run). Each run checks the count
of the tests it plays (RV4-13); eco/bench_eco.sh plays the twelve runs on a
patched copy and checks the total.

=============================  =============================  =============================
test                           release 1.3 RTL                patched RTL
=============================  =============================  =============================
F-1 case6, random, ring-reset  fail (3)                       pass
F-2 power-up, compute-reset    fail (6: 3 seeds each)         pass
F-3 link x+20 to x+35          fail (16)                      pass
F-3 window                     fail                           pass
F-3 link x+36, second-commit,  pass (outcome as release 1.3)  pass
window x+35 to x+37
F-4 results, pass-length       pass                           pass
F-5 header, data-served,       pass                           pass
data-forwarded
=============================  =============================  =============================

Release 1.3 RTL: 27 of 36 tests fail, in 7 of the 12 runs; patched RTL: 12
of 12 runs and 36 of 36 tests pass, 6.8 s of run time (sh eco/bench_eco.sh
rel13 and eco). The failing lines on release 1.3 include::

  ECO F-1 case6 FAIL ring cycle 10: forwarded word e123 (in at 8) expected, got a5c3 (h = ring cycle 4)
  ECO F-2 compute-reset FAIL LTS(5,C) words 2, 1, 0 before the reset ffff ff2e c6b0; [after the reset: word 1 ff2e, word 2 ffff, word 0 0000]
  ECO F-3 link x+20 FAIL [STATUS 0001 after x+38: bit 7 expected 1] [outputs after the link returns: 30 errors in 30 samples; sample 5489, lane 12: got 160, expected 184] [COMMITS 0, expected 1]

Nine patched-RTL mutants of the RTL patch and one skipped test
(tests/cases/eco, eco/bench_bad.sh) each fail a run. Sign-off's coverage on
the patched RTL and bench: 98.6% of lines and 97.8% of branches; mutants 27
of 30 and 17 of 20 caught; the default draw put no mutant in the patched
lines (signoff run signoff/tiac_top_eco.toml --only design,bench,coverage,
mutants).

The same bench on release 1.3's netlists (sign-off's gatesim, ``signoff run
signoff/tiac_top_eco.toml -D tree=base --only design,bench,gatesim``, run
eco_base): bench 9 of 16 items pass, gatesim 10 of 24. The runs linkdown,
ring, reset, anticorr and the three resets runs fail on the synthesized and
on the final netlist of release 1.3, from all four starts, at the ECO tests
(for example ``final/test=anticorr: ECO F-1 random FAIL ring cycle 20:
forwarded word adef (in at 18) expected, got ca3f``; ``final/test=linkdown:
ECO F-3 link x+20 FAIL [STATUS 0001 after x+38: bit 7 expected 1] ...
[COMMITS 0, expected 1]``; ``final/test=resets ...: ECO F-2 power-up FAIL
[LTS(0,S1) word 1 5e5b, word 2 10b2]``). The other runs pass.
