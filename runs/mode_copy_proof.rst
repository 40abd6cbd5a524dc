Mode copy mutant proof
======================

Tile mutant 92 ties ``mode_copy`` in ``rtl/scc_stream_rx.sv`` (line 171)
to 1, so that the active mapping codes in ``scc_mode_regs`` take the
loaded codes in every cycle instead of at the first shift of a run. In the
first sign-off of tile run 21 (``build/signoff28/scc_tile``, a machine
shared with the top's placement) it stayed a survivor; in the second
(``build/signoff28b/scc_tile``) and in CI the sign-off command set it aside
as a change seen only with a clock gate's test pin high. No bench test
catches it, so the question is whether one could.

``scripts/mutant_proof.py`` (described in ``runs/marker_proof.rst``)
answers it by proof: both copies of ``rtl/`` read with ``read_slang``, each
ICG turned into an enable on the tile clock, every flop from zero, every
input but ``scan_en`` free in every cycle, ``scan_en`` tied low, and every
tile port compared in every cycle. You can repeat it with::

   make mode-copy-proof
   make mode-copy-proof-negative

Result
------

The ports proof closes without the mask lemma, so the mutant changes no
tile port with ``scan_en`` low, for every input sequence from a start of
zeros. A likely reading, not part of the proof: mode words follow a
header and come before the run's first shift word, and ``loaded`` changes
only on a mode word, so from the first shift on both copies hold the same
codes. No bench test can catch the mutant with ``scan_en`` low.

::

   mutant_proof: gold: 133 clock gates turned into enables of 164 flops
   mutant_proof: lemma model: 557 inputs, 2217 flops, 512 outputs, 9271 AND gates
   mutant_proof: ports model: 557 inputs, 5491 flops, 2 outputs, 56321 AND gates
   mutant_proof: lemma: undecided after 0 s (build/checks/proofs/mode_copy/lemma.log)
   mutant_proof: the lemma is undecided, so the ports are searched without it
   mutant_proof: ports_alone: proved, inductive invariant of 2239 clauses (11 s)
   mutant_proof: PROVED: mode-copy changes no port of scc_tile from a start of zeros, for every input sequence with scan_en low (ports proved without the mask lemma, which was undecided)

The mask lemma is not needed here: ``&scorr`` merges the two copies' masks,
which the mutation does not touch, and leaves a model of no flop and no
gate, on which PDR reports "Property UNDECIDED" (read by hand with
``print_stats`` in ``yosys-abc``). The script counts that as undecided, not
as proved, and searches the ports without the lemma; a ports proof with
no constraint is the stronger claim, so since this commit the script
passes on it as well as on a proved lemma and ports. The marker and X-mask
reset proofs take the first branch and are unchanged by that rule.

=====================================  ============================  ==================================
run                                    mutation                      result
=====================================  ============================  ==================================
tile sign-off, tile run 21, first run  mutant 92, copy stuck at 1    survived
tile sign-off, tile run 21, second     mutant 92, copy stuck at 1    set aside (clock gate test pin)
``make mode-copy-proof``               mutant 92, copy stuck at 1    proved, no port changes (44 s)
``make mode-copy-proof-negative``      copy stuck at 0               counterexample, ``chain_si``
                                                                     differs in cycle 10 (102 s)
``mutant_proof.py mode-copy``          mutant 92, ``scan_en`` free   counterexample, ``chain_si``
``--scan-enable free``                                               differs in cycle 6
=====================================  ============================  ==================================

With ``scan_en`` free the ICG's test pin opens the active gate in any
cycle, the copy stuck at 1 then takes codes that the original does not,
and ``chain_si`` differs; that is the case the sign-off command sets
aside. The proofs were made on the RTL of commit 6fe2f5c with Yosys 0.69
and its ``yosys-abc``, each on one thread.

Failing case
------------

``make mode-copy-proof-negative`` runs the same script on a copy whose
``mode_copy`` is stuck at 0, so that no loaded mapping ever acts. PDR finds
a trace, and the replay of it in Verilator on both copies of the RTL shows
the same port differing::

   mutant_proof: replay: cycle 10 gold chain_si=86dd36edb768bb40da01d00e8072...1b90db, mutated 86dd36edb768bb40da01d00e8072...1b90db
   mutant_proof: FAIL COUNTEREXAMPLE: mode-copy-lost changes chain_si of scc_tile in cycle 10
   mode-copy-proof-negative: the lost mode copy was caught
