Surviving mutant proofs and the hold line bound
===============================================

Run proofs_free repeats the proofs of the chip's four surviving mutants (25, 94, 99 and 105) with the macro read words free in every cycle, and adds the proof of the hold line bound that two of them take as given. Both scripts ran on one thread in ``build/mutant_check/`` and ``build/line_bound/``.

Read words that were constant
-----------------------------

The models of the calibration and queue macros in ``tests/mutants/models.sv`` returned an undriven net ``read_word``, meant as a word that the proof leaves free. ``read_slang`` gives an undriven variable the value x, and Yosys's SAT pass takes a constant x as 0, so every read returned zeros. The prepared netlist of mutant 105 shows it:

::

  u_gold.u_queue_a.u_macro.read_word ['x', 'x', 'x', 'x', 'x', 'x', 'x', 'x']
  u_gold.u_queue_b.u_macro.read_word ['x', 'x', 'x', 'x', 'x', 'x', 'x', 'x']

The proofs of 94 and 105 in the earlier run therefore covered macros that read zeros only. The cluster unit's netlist also held 168 constant x bits from array reads out of range, which the proof of 25 read as 0 as well.

The read word now comes from a black box, whose output the check turns into a primary input that both copies share, and every constant x left in the netlist becomes a primary input of its own. A new selftest mutant, ``read_bit``, holds bit 0 of the calibration read word at 0. The earlier check proves it, and the new check refutes it.

::

  old check:  mutant 0    rtl/calibrate.sv:99        PROVEN   1-induction (0 s)
  new check:  mutant read_bit rtl/calibrate.sv:99    REFUTED  the invariant fails in cycle 1 from reset, with outputs still equal (0 s)

Hold line bound
---------------

The proofs of 25 and of the second part of 105 assume that the cluster unit's hold line never holds more than 32 entries. ``tests/mutants/line_bound.py`` proves this of the chip from reset in two inductions: the lane raises ``res_valid`` only seven cycles after a hit on its input, and with the lanes replaced by a model that does no more, the scheduler's line credit keeps the hold line and the hits in flight together within 32 entries. Its selftest lowers ``LineMargin`` from 4 to 3 in a copy of the scheduler, and the search from reset then finds ``count`` at 33 in cycle 43, so a margin of 4 is just enough.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (run of commit e900014)
     - After (run proofs_free)
   * - mutant 25
     - PROVEN, given the bound, assumed, 234 s
     - PROVEN, given the bound, which line_bound.py proves
   * - mutant 94
     - PROVEN with a read word of 0
     - PROVEN with a free read word
   * - mutant 99
     - PROVEN
     - PROVEN
   * - mutant 105
     - PROVEN with queue words of 0, given the bound, assumed
     - PROVEN with free queue words, given the bound, which line_bound.py proves
   * - selftest
     - 4 of 4 refuted
     - 5 of 5 refuted, ``read_bit`` included
   * - hold line bound
     - not run
     - 2 of 2 proven, selftest 2 of 2 refuted

The proofs still model each macro by its free word under the invariant's checks that both copies drive it alike, and treat clock gates as enables and asynchronous resets as acting at the next edge. Shift mode lies outside them, since the RTL has no scan multiplexers.
