..
   ============================================================================
   ci_checks.rst : CI flow checks, their first findings
   ============================================================================

#####################################
Run record: the CI flow and its checks
#####################################

1. What ran
===========

``make ci-flow`` builds the lane through global placement and runs
``flow/stages/check_stage.tcl`` in both modes, ``scripts/check_floorplan.tcl``
and ``signoff run --early`` on both levels (the top on its synthesised
netlist). From an empty build folder it took 5 min 13 s on 8 threads.

2. Findings and fixes
=====================

The first run of the stage check failed on supplies::

    CHECK FAIL supply pin place9482/VDD is not on a POWER net
    check_stage: 3_global_place in func has 9020 failures

The buffers that timing-driven global placement adds join no supply net.
``global_connect`` now runs after global placement and after repair.

``check_power_grid`` then reported every cell unconnected
(``PSM-0069 Check connectivity failed on VDD``), since cells stand off their
rails before legalisation. At the floorplan and global placement the grid is
checked with ``-floorplanning``.

In shift mode ``check_setup`` found 6,371 unconstrained endpoints. OpenSTA
passes no edge through a clock gate whose test pin is held at 1, so every
gated register looks unclocked. Unconstrained endpoints are judged in
``func``; sign-off's early run judges both modes and passed.

The first early run of the lane failed ``sdc``::

    fail input_delay/func: cfg_sample_mask[0], ... and 418 more: no [[timing.port]] gives input_ns

The lane's port budgets are the project's own. They now stand as
``[[timing.port]]`` entries in ``signoff/dle_lane.toml`` (650 ps in
``func``, 4 ns in ``shift``, BUFx4 and 5 fF). The top's scan and test ports,
which no locked entry covers in ``func``, got a 400 ps entry.

3. Figures
==========

The table gives the verdicts of the final CI run.

===========================  ===========================================
Check                        Verdict
===========================  ===========================================
check_stage, func            passes
check_stage, shift           passes
check_floorplan, lane        passes: utilisation 0.558, 4 chains, 7,389 of
                             7,389 scan flops
signoff early, dle_lane      PARTIAL: lock, placement, exceptions,
                             constrained, sdc (22 of 22) pass
signoff early, dle_top       PARTIAL: lock, exceptions, constrained, sdc
                             (23 of 23) pass; placement N/A
===========================  ===========================================

``scripts/check_floorplan.tcl`` was shown to fail on a scratch copy of the
placed lane with one pending bank turned to R0 and ``res_data[5]`` moved to
the north edge::

    CHECK FAIL macro u_ptab.g_bank\[0\].u_bank.u_macro has no keep-out of 2.0 um
    CHECK FAIL macro u_ptab.g_bank\[0\].u_bank.u_macro is R0, its pins need MY
    CHECK FAIL pin res_data[5] is on the top edge, not bottom
    CHECK FAIL pin group results overlaps the group before it on the bottom edge
    check_floorplan: dle_lane 3_global_place has 4 failures
