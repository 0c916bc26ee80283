Block traceback start state
===========================

The specification (Trellis code, Decoder) starts each block traceback at
the state with the smallest path metric, lowest index on a tie. The ACS
search of ``trellis_acs`` finds it four states a cycle: the smaller of each
pair, then the smaller pair of the group of four, then a running minimum
over the groups. A fault that leaves ``group_state`` unwritten when the
lower pair of a group wins (the assignment at rtl/trellis_acs.sv line 436
deleted) hands the traceback the state of an earlier group while the
metric is the right one.

Why the earlier runs pass it
----------------------------

The bench's symbols carry noise at the design's margin (half the decision
distance over the noise deviation 2.8, ``NOISE_MARGIN`` in
tests/gen_cases.py), and the generator draws the noise again where the
trellis would lose a bit. At that margin the survivor paths of all states
meet within a few steps, so a block traceback decides steps e - 63 to
e - 32 alike from any start state, and the fault changes no egress word.
The fault, planted in a scratch copy of commit 5f105c1 and run under
``signoff run --only design,bench``, passed all twelve runs with the
run cases of that commit::

    PASS  bench        18 of 18 items passed, 12 s

The test
--------

The LMS_SHIFT run (``test=lms_shift +seed=1``) ends, before its closing
checks, with three tables on line 2 (15, 2 and 8 bits on every tone, gain
512) and two symbols of each at five, five and six times the design's
noise deviation, with LMS off. At that noise the survivor paths often meet
more than 32 steps back. The bench's twelve runs are all taken, so the
symbols close that run rather than a run of their own. For each noisy
symbol the generator runs a copy of the model chip on the same tones with
every block traceback started at the largest path metric (``block_start``
of the model's ``burst`` and ``decode_symbol``), and stops unless its
egress words differ from those of the specification's rule. At the
design's noise that check stops (the generator with
``NOISY_SYMBOLS = ((15, 1),)``, set from a scratch script, at commit
50ba0e0 and again after the check was moved onto the model chip)::

    RuntimeError: lms_shift_1: burst 25 decodes alike with its block tracebacks started at the largest path metric

Results at commit f6da7b5:

* Only tests/cases/lms_shift_1.* change when ``make cases`` writes the
  twelve cases again; the run's earlier operations, tones and words are
  unchanged, and it gains 3 bursts of swaps and 6 noisy symbols (33 bursts,
  6,816 egress words, 2,305 before).
* ``make bench``: 18 of 18 items. The run takes 2.0 s of Verilator wall
  time against 1.2 s before; all runs together 8.2 s (bench figure
  ``rtl_simulation_s``), inside the bench's 40 s.
* The fault in the scratch copy, with the new case::

    FAIL  bench        17 of 18 items passed, 13 s
            fail run/test=lms_shift,seed=1: BENCH FAIL egress word 4254: got line 2 frame 0 data a68e, expected line 2 frame 0 data a6de at 2616729.0 ns (op 991)

  Word 4254 belongs to burst 26, the second symbol of the 15-bit table.
  The bench stops at the first wrong word, so the later symbols were judged
  only in the model: a scratch copy of ``decode_symbol`` that picks the
  start as the faulty search does (the held state carried from search to
  search) changes bursts 26, 28, 31 and 32 of the six noisy symbols and
  leaves 25 and 29 alike, the same for a held state of 0, 3, 5, 10 or 15
  at the start of the run.
* ``make function`` (signoff's lock, design, bench, coverage and mutants)::

    coverage 98.607 % (at least 90), 1628 of 1651 covered
    coverage 96.58 % (at least 90), 819 of 848 covered
    mutants 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    mutants 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

  Branch coverage was 96.462% before; lines and the mutant counts are as
  before, with the same seven survivors (runs/mutants-second.rst).

Gate level
----------

The bench's runs also run on the synthesized and the final netlist in the
sign-off's gatesim check. The build folder had no database, so ``make gds``
(8 threads a stage) built release 1.4.2 again from an empty build folder,
on the flow and RTL of commit 5f105c1 (no flow input has changed since),
in 3 h 25 min of stage time beside the runs above. ``make digests``::

    DIGEST 6_final     netlist adc34a99bc04c0bd410cfcbfc9d2ea19 def f326cc559aeccf35362ecef67ac63ff6
    DIGESTS MATCH runs/stage-digests.txt

All 15 stages give release 1.4.2's netlist and DEF digests, so the final
netlist is the one that its whole sign-off judged. ``signoff run --only
gatesim`` on that database with the cases of commit 50ba0e0::

    PASS  gatesim      24 of 24 items passed, 744 s

which includes ``synth/test=lms_shift,seed=1`` and
``final/test=lms_shift,seed=1``, each passing from three random starts and
from all ones (about 217 s of Verilator wall time for each start on the
final netlist). The same check on the synthesized and placed netlists
(``-D stage=3_place``) passed 24 of 24 in 888 s before the build was done.

What was not run: the fault is not one of the mutant check's draws, so
signoff's mutants check does not judge it; it was run by hand as above.
The scratch copy and the model emulation are outside the tree. No whole
sign-off was run: of its checks, only bench, coverage, mutants and gatesim
run the changed case, and each was run as above; the power checks use the
workload run, whose case is unchanged.
