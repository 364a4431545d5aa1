Proofs of the top's surviving mutants
=====================================

The bench notes (``tb/README.rst``, locked with the released bench) give why
four of the top's surviving mutants of release 1.1 change nothing that a
legal input can show at the top's ports. ``make mutant-proofs``
(``scripts/mutant_proofs.py``, with the mutants and lemmas in
``tests/cases/mutant_proofs/mutants.toml``) checks those reasons by
sequential equivalence of a miter of each mutated RTL against the released
RTL. It runs outside CI, in about 25 minutes with two jobs.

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

What it does not prove
----------------------

- Mutant 17, a south window that stays open after a record, stays
  undecided: with the streams' rule (the four streams carry their beats in
  the same cycles) as an assumption and without it, the search ends
  undecided after about 1,340 s each. A bench copy with stream 3 one cycle
  behind the other three, which the interface forbids, shows the mutant
  different, since ``record_done`` then never comes. ``make mutant-proofs``
  therefore fails: 10 entries pass, the two entries of mutant 17 fail. It is
  a listed miss.

Checks of the check
-------------------

The same file holds five entries that must come out against the proof: two
mutants that do show at the ports (``bad-pass``, ``bad-start``), one with a
term that does matter (``bad-3``), and two lemmas that are false
(``bad-3-lemma``, ``bad-3-gates``). Each is expected to be shown different
or to fail, so a miter or a lemma check that could not fail would show here.
