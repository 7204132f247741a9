.. ------------------------------------------------------------------
.. dual_mutants.rst  the derivative's two carrier-loop survivors
.. ------------------------------------------------------------------

=================================================
Run record: the derivative's carrier-loop mutants
=================================================

1 Survivors
===========

Two mutants of the derivative's default draw survived its testbench. Both
invert ``sample_valid`` as the load enable of one register of the carrier
loop, as given in the following table (``mutants/mutants.csv`` of the
derivative's function run).

======  ==================  ============  ==========================================
Draw    Place               Register      Effect with samples four cycles apart
======  ==================  ============  ==========================================
95      rxb_carrier.sv:70   cos_value     loads in the cycle before the sample,
                                          from the same phase
103     rxb_carrier.sv:139  phase_sum     loads in the cycle before the sample,
                                          with that cycle's CARRIER_FREQ
======  ==================  ============  ==========================================

The phase changes only at the end of the second cycle after a sample, so
with samples four or more cycles apart it is the same in the cycle before a
sample as in the sample's own. A simulation of the loop alone, not kept,
gave 0 of 15 outputs different for mutant 95 at four cycles and 12 of 20 at
three. Mutant 103 differs only where CARRIER_FREQ changes at the clock edge
that takes a sample: at 0x01000000 changed to 0x04000000 on the fifth
sample, 8 of 14 later outputs differ. The original then uses the new value
for that sample and the mutant for the next.

2 Proofs
========

The equivalence checker of the loader's proof was tried first, on a wrapper
that passes a sample strobe only after three cycles without one. It left
both undecided within its budget::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 586 compare points are not decided   (95, 1029 s)
    Verdict: INCONCLUSIVE (exit 2) ... no relation between the registers was found        (103 held, 1063 s)

The proofs therefore run by k-induction of depth 10 on SymbiYosys with
Yices, with the same gap on the sample strobe, lemmas on the loop state, and
both products cut to values that are equal for equal operands
(``tests/mutant_proof``). ``make mutant_proof`` gave the following, in 56 s
with the loader's proof.

=================  ==============================================  ==========  ======
Run                CARRIER_FREQ                                    Result      Time
=================  ==============================================  ==========  ======
cos_value          free, the same for both                         proved      3 s
phase_sum, late    free for the mutant, one cycle later for the    proved      2 s
                   original
phase_sum, hold    never changed at an edge that takes a sample    proved      2 s
=================  ==============================================  ==========  ======

``make mutant_proof_bad`` shows the same script refusing mutant 103 with
CARRIER_FREQ free, the integral's enable inverted, and the mixer output's
enable inverted in all three forms, each in 1 to 2 s.

3 Outcome
=========

Mutant 95 is equal to the original under the interface's sample spacing,
with every other input free, and needs no test. Mutant 103 acts as the same
CARRIER_FREQ write arriving one cycle later, and the interface leaves that
cycle to the clock phases (section 3.1), so no test written from the
interface can catch it. It stays in ``signoff/pending`` with that reason.
The sign-off's own mutant check still counts both as survivors (18 of 20),
since its proof leaves every input free.
