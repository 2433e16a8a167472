M1: proofs of the lane's surviving mutants
==========================================

The lane's sign-off leaves four mutants alive: 21 in the injection's bit
register, and 24, 90 and 98 in the merge's handling of a range that ends
beyond the window. We ran ``make -j 4 mutant_proofs`` (``formal/mutants.mk``)
on the frozen RTL, with Yosys 0.69 (``read_slang``, ``sat`` with MiniSat),
ABC from the same build and the simulator for one directed case. Each mutated
copy is written at run time by ``formal/mutate.py`` from ``rtl/``.

Each comparison reads the lane and its mutated copy into one miter with
shared inputs. The banks are cut out, so a read returns any word, and the
clock gates become enables of their registers (``formal/ungate.py``). Every
register that must stay equal in both copies is kept once
(``formal/share.py``), and an assertion checks one cycle later that both
copies computed the same next value. For mutant 21 the lines, the captured
word, the write stage's measure, the update register and the injection's bit
register stay in both copies and are related by the checker instead. The
check is a one-step induction: whatever is assumed and asserted in one cycle,
for any state, must hold in the next. A pass is therefore unbounded, given
that both copies start in the same state and the stated property holds in
every cycle. Each comparison also ran once with its property dropped and had
to fail.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 36 16 24

   * - item
     - claim
     - depth
     - result
   * - mutant 24, 90, 98
     - no difference at the lane's ports or in any register, while
       merge-stage lines lie in the window and ranges span at most 248 CSNs
     - unbounded (1-step induction)
     - proved in 168, 19 and 8 s
   * - mutant 24, 90, 98 without the property
     - as above
     - 1 step
     - difference in ``w_held``, ``w_stop`` and ``m_cum``/``w_cum``
       (6 to 11 s)
   * - mutant 21
     - no difference at the ports, the update word of an open connection
       aside, under the same window property
     - unbounded (1-step induction)
     - undecided after 600 s (fail)
   * - mutant 21 comparing every update word
     - as above
     - 1 step
     - difference at ``lupd_data`` of an open connection's word (18 s)
   * - round trip of an injected error
     - decoded flags and line depend on the injection, the double flag and
       the codeword, not on the bit
     - all inputs (BDD)
     - proved (1 s); fails with a third flipped bit
   * - merge lemma
     - a merge of a short range into a line in the window leaves a line in
       the window
     - all inputs
     - undecided after 600 s (fail); fails at once without the length limit
   * - window invariants of the lane
     - every line entering the merge and every line written lies in the
       window, given the merge lemma
     - unbounded (1-step induction)
     - undecided after 600 s (fail); fails at once without the length limit

The whole target took about 11 minutes on four threads and fails, as it
must while the window property is not proved. A difference without the
property is a one-step counterexample from a state in which both copies
agree, not a trace from reset, which would need the 256 cycles of line
initialisation first. Mutant 21's starts from an open connection's word with
held ranges, which no run reaches; the simulation below gives the reachable
case.

Mutant 21 in simulation
-----------------------

``formal/lane_inject_tb.sv`` runs the lane against its mutant 21 copy from
reset (``tools/lane_inject_sim.sh``, 383 cycles, under a second). Range A to
connection 8 injects at bit 17 (the mutant at 21) as its line is written in
cycle 285. Range B follows two cycles later, takes A's line from the write
stage without a read, and injects at bit 21 in both designs in cycle 287.

.. code-block:: text

   WRITE twice cycle 285: injected at bit 17 (double 0), the mutant at bit 21
   WORD  twice cycle 286: line 1, bits that differ between the stored words: ...00220000
   WRITE twice cycle 287: injected at bit 21 (double 0), the mutant at bit 21
   WORD  twice cycle 288: line 1, bits that differ between the stored words: ...00000000
   READ  twice cycle 301: conn 8 corrected 1/1 uncorrectable 0/0

A bank write stores the whole encoded line, so B's write replaces A's error
and the line never holds two injected errors, in either design. The next read
corrects one error in both and no port differs.

The second case stores a double error at bits 10 and 11 (the mutant 14 and
15) in connection 16, reads the poisoned line, then opens the connection.
Both designs report the poisoned read alike, but the open connection's update
word, which the top drops, carries ``newly_covered`` computed from the
poisoned line's ``cum_seq``:

.. code-block:: text

   DIFF  double cycle 362: lupd_data with lupd_cmd 1: 020000017700000bb8030000 against 020000017700000bb8e30000 (newly_covered 3 against 227)

So mutant 21 does reach a port of the lane, ``lupd_data`` with ``lupd_cmd``
high, but not the top's ports, and the bench cannot catch it there. The
testbench fails, as it must, on an unchanged copy.

Not proved or not checked
-------------------------

* The window property is not proved. The merge lemma, with ``cum_seq`` free
  and eight ranges, did not finish. The lane induction with the lemma taken
  as given did not finish either. The proofs of 24, 90 and 98 rest on it.
* Mutant 21's comparison is undecided. It needs the window property as well,
  to show that stale start and stop values of empty slots, which an open
  connection leaves behind a poisoned line, stay out of the held ranges.
* The offset coding of a bank line (encode, then decode) is not checked.
* No reset run checks that the invariants hold after reset. They hold with
  every valid bit low, which a reset ensures.
* The equivalence checker of ``tools/`` was not used. It restricts inputs
  only by held constants, so it cannot take the range length limit or the
  window property, and it compares macros at their pins, where mutant 21's
  write data differs by design.
