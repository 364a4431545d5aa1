Proofs of the top's surviving mutants
=====================================

The bench notes (``tb/README.rst``, locked with the released bench) give why
four of the top's surviving mutants of release 1.1, and the partition's one,
change nothing that a legal input can show at the ports. ``make
mutant-proofs`` (``scripts/mutant_proofs.py``, with the mutants and lemmas in
``tests/cases/mutant_proofs/mutants.toml``) checks those reasons by
sequential equivalence of a miter of each mutated RTL against the released
RTL. It runs outside CI, in about 35 minutes with two jobs.

What it proves
--------------

- Mutant 8, staging weights that a core reset leaves: proved equivalent at
  the top's ports directly.
- Mutant 94, the control survivor, a record row counter that a core reset
  leaves as it was: proved equivalent at the top's ports directly.
- Mutant 3, ``update_done`` of the correlator without its ``write_active``
  term: proved in three parts. The correlator alone is equal to its mutant
  given the rule that pair 127 stands in the write slot only while
  ``write_active`` is high. That rule is proved on the core with the other
  blocks' outputs left free, given that a replay brings at most nine gate
  ends (one of them in flight at its start), which is proved on the gate
  unit alone. The step that joins the three results is argued, not checked.
- Mutant 17, a south window that stays open after a record, under the
  streams' rule (the four streams carry their beats in the same cycles):
  proved on the south strip, the sequencer and the four record units
  together, with every other block cut, given a lemma on the released top.
  The entries and the reasons are given below.
- Mutant 10 of the partition, the record SRAMs' enable held at 1, under the
  partition's command rules: proved at the partition's ports with the SRAMs
  and the blocks behind the tap window cut, given each copy's read data equal
  after a cycle in which the released SRAM was enabled. That step, which
  joins the miter to the SRAM, is argued from the SRAM's behaviour. The
  command rules are checked on the released top for each partition, from
  the last core reset on.

Mutant 17 under the streams' rule
---------------------------------

In the mutant a stream's window stays open once a record has opened it. After
the record the south strip keeps passing beats to the partitions, and its beat
counter wraps, so ``closing`` and ``record_done`` fire again every 2,048
beats. At the next accepted trigger both strips restart their windows and
counts alike. Nothing of this reaches the top's ports, for two reasons:

- The sequencer reads ``record_done`` only in its record state. There, under
  the streams' rule, every window was open in the cycle before, so both strips
  count alike and give the same ``record_done``.
- A partition records a beat only while it records or is started. Its record
  ends with the 2,048th beat, which arrives two cycles after its window
  closes, and its next start comes two cycles after the next trigger is
  taken. The extra beats come in between, and the record unit ignores them and
  their data.

We check this in the following entries:

.. list-table::
   :header-rows: 1

   * - Entry
     - Model
     - What it shows
   * - ``17-lemma``
     - released top, all but the south strip, sequencer and record units cut
     - in the record state every window was open in the cycle before; a
       partition neither records nor starts where its window was closed and
       no trigger was taken two cycles earlier
   * - ``17-south``
     - south strip, mutated against released
     - ``record_done`` alike where every window was open in the cycle
       before; the released beats and their data, plus extra beats only where
       no window was open and no trigger taken two cycles earlier
   * - ``17-record``
     - record unit, fed extra beats and other data
     - with extra beats only while it neither records nor starts, and other
       data outside the released beats, its writes are unchanged
   * - ``17-join``
     - mutated against released top, with the blocks of ``17-lemma`` cut
     - equal at the inputs of every cut block, given the lemma

The lemma needs further terms to be inductive. The main one counts, for each
stream, the beats that its partition has taken or has in flight (rows written,
the current beat, a pending write and the two delay stages), which must equal
the south strip's beat count. The others tie the sequencer's state to the
windows, the record gate enables and the partitions' recording flags, keep the
four streams and the five core reset synchronizers alike, and hold the
windows shut in reset. ``17-south`` and ``17-join`` use the same terms for the
two strips: where a released window is open, the mutated one is open with the
same count, and the delay stages hold the same data wherever the released
strip has a beat in them.

``17-lemma``, ``17-south`` and ``17-record`` show the two reasons piece by
piece, and ``17-join`` checks the step that joins them. The usual searches
had not decided ``17-join`` when we stopped them (the property search at frame
72 after 270 s). The entry sets ``induction = 4``: latch correspondence with
four frames, with the assumptions kept as constraints, runs first, and the
entry is proved where the network that it leaves can't assert the property
even with its registers free. That decides ``17-join`` in about a minute.
With only the cut blocks of ``17-streams`` (the core's other blocks kept,
19,652 registers in the model), the same induction had not ended at its
900 s limit, and we stopped that run.

Argued, not checked:

- The lemma's terms can be assumed in ``17-join``, since both use the same
  released netlist and the same cut blocks. Every trace of ``17-join``'s
  released side is one that the lemma covers.
- Equality at the cut blocks gives equality at the top's ports, since the cut
  blocks are the same in both designs. Every entry with cut blocks rests on
  this.

Mutant 10 at the partition's ports
----------------------------------

The three record SRAMs of a partition share one enable, ``macro_enable =
write | read``, and run on ``clk_core``. The mutant holds it at 1, so where
the released SRAMs idle, the mutated ones read the row under the replay
pointer (``macro_row`` is ``read_row`` while ``write`` is low). Nothing of
this reaches the ports, for two reasons:

- A read with ``write`` low changes no contents, so the two copies' SRAMs
  hold the same rows as long as they write alike.
- The replay's capture registers take ``read_data`` only at the edge after a
  fetch. Under the command rules the pointer has not moved since the fetch,
  so where the row is in range both SRAMs read it in the fetch cycle. Where
  it is out of range, the capture flag puts zero into the window whatever
  the capture registers took.

Entry ``10`` checks this on ``rxbf_quad`` as the miter's top. The SRAM
wrappers are cut, and so are the delay unit, the channels, the adder tree and
the ring node, which are the same in both copies and are compared at their
inputs. The SRAMs are named in ``ignore``, so their pins are compared by the
entry's own terms instead of the usual ones, which ask for equal enables:

- the same clock in both copies;
- where the released SRAM is enabled, the mutated one is enabled with the
  same ``write`` and ``addr``;
- the two copies write in the same cycles, and with the same ``wdata``.

Each copy reads its own free ``rdata`` (the entry's ``split`` list). A
monitor register holds the released enable of the last ``clk_core`` edge,
and the two ``rdata`` are assumed equal only where it is high. Elsewhere they
are free and may differ, which covers both the released SRAM's held output
and the mutated SRAM's extra read.

Two command rules of the partition (interface, Partition ports) are assumed:

- a ``rep_start`` or ``rep_advance`` never comes in the cycle after one;
- ``cg_rep_en`` is high in the cycle of each and in the three cycles after.

Both are needed. Without either, the released partition itself can capture
a row that its SRAMs did not read: two moves on consecutive edges of the
replay clock (two cycles in a row, or two cycles apart with the replay gate
closed at the edge between) take the capture flag from the moved pointer
while the fetch cycle's row was out of range, so the released window takes
the SRAMs' held output and the mutated one takes the row under the pointer.
The sequencer keeps both rules: advances come four cycles apart in the fill
and one every 16 commands in the replay, and the replay gate is open from the
cycle before the start until two cycles after the last ``psum_valid``.

We check both rules on the released top in entry ``10-rules``, from reset,
for ``quad_rep_start[k]``, ``quad_rep_advance[k]`` and ``quad_cg_rep_en[k]``
of each partition (k = 0 to 3). The model keeps the sequencer, the south
strip, the beam sum, the search pass, the reset synchronizers and the
partitions' replay, delay and adder tree units, and cuts every other block.
No input rule of the top is needed. The lemma needs further terms to be
inductive:

- moves, commands and the replay gate follow the sequencer's state and count
  (the start in the first fill cycle, an advance every four fill cycles and
  with every 16th command);
- during the replay the beam sum's sample count plus the commands in flight
  in the partitions' valid stages equals the commands given, so the beam sum
  counts the last partial 12 cycles after the last advance and the gate
  closes two cycles later;
- a search, whose end stops the replay clock, is over 132 cycles after its
  start, and no stream has taken more than 132 beats of a record by then, so
  a search never ends in a replay.

``10-rules`` is proved by the first search in about a minute, on a model of
362 registers after the clock model.

The lemma's history of moves is cleared by a core reset, since the reset
closes the replay gate at once. Entry ``10`` keeps its history through a
reset, and in that form the rule is false on the top: the trace of
``bad-10-rules-reset`` asserts ``rst_core_n`` in the cycle after a start. ``10-rules`` therefore
proves the rules only from the last core reset on, which is less than ``10``
assumes, so ``10`` does not name it under ``lemmas``.

``10`` is proved in about seven minutes: the first search ends undecided after
292 s, and the property search then proves it in 86 s on 3,545 registers.
With only the SRAMs cut (15,670 registers) the two searches, limited to
300 s each, had not decided it after 740 s. Cutting the record unit as well
gave no gain (324 s under the same limit), so it stays in the miter.

Checked by ``10``, given the command rules and the read data assumption: the
inputs of every cut block are equal in both copies, and the SRAMs' pins meet
the terms above in every cycle. Checked by ``10-rules``: both command rules on
the released top, for every partition, in every cycle after the last core
reset.

Argued, not checked:

- The step that joins the miter to the SRAM. Both copies' SRAMs start from
  the same contents, as the miter takes every uninitialised register alike.
  Since the two write in the same cycles with the same address and data, and
  a read leaves the contents, they hold the same rows in every cycle. After
  an edge at which the released SRAM was enabled, the mutated one made the
  same access on the same contents, so both give the same ``rdata``, which is
  the assumption. This rests on the SRAM's behaviour (a read with ``enable``
  high and ``write`` low updates ``rdata`` at the edge, with ``enable`` low
  ``rdata`` holds), not on a model of the macro.
- The step that joins ``10-rules`` to the assumption of ``10``. Entry ``10``
  models one ``rxbf_quad``, whose command inputs are the top's signals for
  its k, and the lemma covers those of all four partitions.
- A core reset in the three cycles after a move, which ``10`` assumes away.
  The reset reaches both copies' partitions in the same step and clears the
  replay unit's fetch, capture and shift stages, so no row fetched before it
  is captured or shifted into the window. From the reset on, ``10-rules``
  holds.
- Equality at the cut blocks gives equality at the partition's ports, as for
  every entry with cut blocks.

The mutant does change the SRAMs' power, since they are enabled in every
cycle. The random-start runs of the bench catch it by counting enabled
edges. No port shows it, and the proof is on the ports only.

The figures come from one run of the command of ``make mutant-proofs`` (two
jobs, ``--seconds 600``, a build folder of its own) on commit 7e27953, whose
script and entries are those of this file's commit, from 08:37 to 09:12 UTC
on 2026-12-23: 22 entries passed and 2 failed.

.. list-table::
   :header-rows: 1

   * - Entry
     - Verdict
     - Time (s)
   * - ``3``
     - proved
     - 3.1
   * - ``3-lemma``
     - proved
     - 287.6
   * - ``3-gates``
     - proved
     - 21.2
   * - ``8``
     - proved
     - 183.6
   * - ``10``
     - proved
     - 406.7
   * - ``17``
     - undecided (expects different)
     - 1,346.2
   * - ``17-streams``
     - undecided
     - 1,348.3
   * - ``17-south``
     - proved
     - 2.9
   * - ``17-lemma``
     - proved
     - 80.3
   * - ``17-record``
     - proved
     - 28.4
   * - ``17-join``
     - proved
     - 69.2
   * - ``94``
     - proved
     - 113.1
   * - ``bad-pass``
     - different
     - 28.0
   * - ``bad-start``
     - different
     - 24.3
   * - ``bad-3-lemma``
     - different
     - 0.5
   * - ``bad-3``
     - different
     - 3.3
   * - ``bad-3-gates``
     - different
     - 20.4
   * - ``bad-17-south``
     - different
     - 1.0
   * - ``bad-17-lemma``
     - different
     - 1.2
   * - ``bad-17-record``
     - different
     - 0.4
   * - ``bad-17-join``
     - different
     - 100.8
   * - ``bad-10-read``
     - different
     - 2.5
   * - ``bad-10-move``
     - different
     - 2.6
   * - ``bad-10-gate``
     - different
     - 2.6

The entries of the command rules come from a run of the same command on
commit 5229e29, with only ``10-rules``, ``bad-10-rules`` and
``bad-10-rules-reset`` named, from 09:26:59 to 09:27:57 UTC on 2026-12-23:
3 entries passed.

.. list-table::
   :header-rows: 1

   * - Entry
     - Verdict
     - Time (s)
   * - ``10-rules``
     - proved
     - 57.8
   * - ``bad-10-rules``
     - different
     - 11.9
   * - ``bad-10-rules-reset``
     - different
     - 5.1

Entry options
-------------

- ``check`` terms are each bracketed. Before, a term containing ``||``
  swallowed the terms joined after it, so ``3-lemma`` was checked as a far
  weaker property than its terms state. With the brackets ``3-lemma`` still
  holds (294.6 s), as do ``3`` (3.6 s) and ``3-gates`` (21.5 s), and
  ``bad-3-lemma`` still fails (0.6 s).
- ``ignore`` lists outputs, exported signals among them, that are compared
  only through the entry's ``check`` terms.
- A ``check`` term can name an escaped signal, such as
  ``\gold.g_delay[0].middle`` for a register inside a generate block, which
  ``signals`` exports as ``g_delay\[0\].middle``.
- ``induction`` sets the frames of the induction described above.
- ``split`` lists inputs, outputs of cut blocks among them, that each copy
  takes as a free input of its own (``gold.u_rec0.rdata`` and
  ``gate.u_rec0.rdata``), so that assumptions can relate the two.
- An SRAM instance named in ``ignore`` is compared only through the entry's
  ``check`` terms, without the usual SRAM terms.

What it does not prove
----------------------

- Mutant 17 over the whole top, by the usual searches: both entries stay in
  as listed misses. ``17-streams`` (with the streams' rule as an assumption)
  ends undecided after about 1,340 s. ``17`` (without the rule) expects
  different and also ends undecided: a bench copy with stream 3 one cycle
  behind the other three, which the interface forbids, shows the mutant
  different, since ``record_done`` then never comes, but that trace is some
  29,000 cycles deep. ``make mutant-proofs`` therefore still fails on these
  two entries: 22 entries pass and these two fail (17 after 1,346.2 s,
  17-streams after 1,348.3 s).
- The streams' rule itself is an interface rule. It is assumed, never
  checked. The partition's command rules of mutant 10 are checked on the top
  only from the last core reset on.
- The SRAM's behaviour behind mutant 10's read data assumption is argued.
  No entry models the macro.

Checks of the check
-------------------

The same file holds fourteen entries that must come out against the proof:
three mutants that do show (``bad-pass``, ``bad-start`` at the ports, and
``bad-17-south`` at the south strip, with its partition delay one stage
short), two miters with a term or an assumption that does matter
(``bad-3``, ``bad-17-record`` with extra beats allowed while the record is
open), one joining miter with the short delay (``bad-17-join``, under the same
assumptions and induction as ``17-join``), and three lemmas that are false or
are checked on a broken strip (``bad-3-lemma``, ``bad-3-gates``, and
``bad-17-lemma``, whose south strip leaves the beat of the accepting cycle
uncounted), and three copies of the miter of mutant 10, each with one
assumption dropped (``bad-10-read`` with ``rdata`` free in every cycle,
``bad-10-move`` and ``bad-10-gate`` each without one command rule), and two
checks of ``10-rules`` on a copy whose record ends after four beats, so that
a replay starts some 15 cycles after reset (``bad-10-rules``, with the false
rule that no move comes in the four cycles after one, and
``bad-10-rules-reset``, with the history kept through a core reset). Each is
expected to be shown different or to fail, so a miter or a lemma check that
could not fail would show here. ``bad-17-join`` also shows
that the assumptions of ``17-join`` leave the mutated side free to differ.
