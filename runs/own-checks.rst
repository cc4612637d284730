The project's own checks on bad inputs
======================================

Every check that the project writes was run once on a deliberately broken copy of its input, kept in the build folder and not committed, and failed as it should.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Result
   * - model self-test
     - expected refill of code 0x35 over 100 ticks changed from 4,000 to 4,001; rate mask narrowed in a copy of the model
     - ``AssertionError: 4000 != 4001``, exit 1; the largest-mantissa test failed
   * - CI's flow through global placement
     - an SDC without output delays on ``work``; ``get_ports`` of a port that does not exist; an overlapping macro; a grid without the SRAM supply connections
     - each stopped the flow, exit 2 ("256 unconstrained endpoints", the unmatched name, the macro placement, ``check_power_grid``)
   * - floorplan check
     - a DEF with a state macro turned to R270; at the top, a macro at R90 and S0 not mirrored
     - the macros and keep-outs sections fail, exit 1
   * - targets check
     - S3 moved 1 um east in the top's DEF; every third RVT cell made SLVT in the slice's DEF
     - ``channel S2/S3 is 10.984 um`` and ``32.93% of the cells are SLVT``, exit 1
   * - scan shift
     - one scan input tied to its flop's own data net; one fed from two flops back
     - the trace reaches nothing of the chain, and the shifted length and polarity disagree with the netlist, exit 1
   * - four-state check
     - the reset of ``dispatch_valid`` removed in a copy of the RTL
     - ``dispatch_valid is x``, exit 1
   * - flat timing
     - a missing slice SPEF; the placement-estimate SPEF in place of the extracted one
     - stopped with the missing file, and with 9,498 unannotated drivers, exit 2
   * - equivalence
     - one AND2 swapped for an OR2 in a copy of the slice netlist
     - NOT-EQUIVALENT, exit 1
   * - bench checks added against surviving mutants
     - each survivor's change applied by hand to a copy of the RTL
     - seven of nine over all modules and three of seven in control logic fail a named check (commit "Bench: checks that reach every slice instance, group and stamp wrap")
   * - owner write proof of revision A1 (``make a1-phase-proof``)
     - the A1 copy with ``cfg_q_valid`` also taken after phase 2 (``cfg_valid && !phase[0]``); the A1 copy with a pull no longer held back by a configuration access in ``qsch_issue``
     - ``Assert failed in a1_phase_slice: owner_write_phase`` in the induction step, ``DONE (UNKNOWN, rc=4)``, because no configuration write is taken within the base case's four cycles while the memories initialize; ``Assert failed in a1_phase_issue: pull_or_access`` in the base case, ``DONE (FAIL, rc=2)``; make exit 2 each
   * - GDS layer comparison (``make gds-layers``)
     - A0's slice GDS with a 2 by 0.018 um box added on M2 and a 0.5 by 0.5 um box on Nselect in the top cell
     - ``FAIL frozen layers differ: 12/0 Nselect drawing`` with 0.135 um2 on 12/0 and 0.036 um2 on 20/0, exit 1 (make exit 2); the copy with the M2 box alone passes and lists 20/0 as changed
