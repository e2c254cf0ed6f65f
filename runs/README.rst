Runs
====

Each row is one run of the flow on the full design. Setup is at SS and hold
at FF, with ideal clocks until a tree is built. A record of each run that
decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - placement
     - -178.4
     - -46.2
     - -12.1
     - not routed
     - not run
     - 75,424
     - 13,707
     - r01_first_placement.rst
   * - 2
     - placement with setup repair
     - 0 (worst +18.6)
     - 0
     - -11.9
     - not routed
     - not run
     - 68,416
     - 12,916
     - r02_delay_mapping.rst
   * - 3
     - trial tree on run 1
     - -231.9
     - not read
     - -115.0
     - not routed
     - not run
     - 75,424
     - 13,707
     - r03_trial_tree.rst
   * - 4
     - placement, gated resets
     - 0 (worst +13.1)
     - 0
     - -12.2
     - not routed
     - not run
     - 68,021
     - 13,074
     - r04_gated_resets.rst
   * - 5
     - tree with its own trunk on run 4
     - -32.5
     - -0.15
     - not read
     - not routed
     - not run
     - not read
     - not read
     - r05_tree_structure.rst
   * - 6
     - power ratios on run 4
     - as run 4
     - as run 4
     - as run 4
     - not routed
     - not run
     - 68,021
     - 13,074
     - r06_power_placed.rst
   * - 7
     - placement, merged enables
     - 0 (worst +29.9)
     - 0
     - -12.1
     - not routed
     - not run
     - 67,136
     - 12,893
     - r07_merged_enables.rst
   * - 8
     - routed, whole sign-off run
     - -8.8 (func, extracted)
     - -0.012
     - -1.1
     - 0
     - 2
     - 75,379
     - 14,289
     - r08_first_full_pass.rst
   * - 9
     - make signoff from an empty folder, whole sign-off run
     - -4.4 (func, extracted)
     - -0.036
     - -6.7
     - 0
     - 2
     - not read
     - not read
     - r09_make_signoff.rst
   * - 10
     - routed with the ECO stage, whole sign-off run
     - +13.1 (func, sign-off)
     - 0
     - +3.5
     - 0
     - 0
     - 71,328
     - 13,819
     - r10_second_full_pass.rst
   * - 11
     - leaf buffers moved, stopped at global route
     - -27.4 (global route)
     - -0.134
     - +11.2
     - 0
     - not run
     - not read
     - not read
     - r11_leaf_moves.rst
   * - 12
     - tree of run 10 on run 11's placement, ECO
     - -33.9 (after the ECO)
     - -0.070
     - +1.1
     - 0
     - 0
     - not read
     - not read
     - r13_percentile_leaves.rst
   * - 13
     - leaves to the 90th percentile, ECO, whole sign-off run
     - -1.9 (func, sign-off)
     - -0.002
     - -0.8
     - 0
     - 0
     - 71,855
     - 13,888
     - r13_percentile_leaves.rst
   * - 14
     - make signoff from a clean clone, whole sign-off run
     - +5.6 (func, sign-off)
     - 0
     - +0.7
     - 0
     - 0
     - 71,950
     - 13,895
     - r14_clean_signoff.rst
   * - 15
     - ECO on run 13's routed database, guides kept
     - +10.2 (flow, after the ECO)
     - 0
     - +7.8
     - 0
     - 0 (router)
     - not read
     - not read
     - r15_eco_guides.rst
   * - 16
     - ECO on run 14's routed database, early port registers, slack and clocks checks
     - +4.5 (func, sign-off)
     - 0
     - +10.4
     - 0
     - 0 (router)
     - not read
     - 13,896
     - r15_eco_guides.rst
   * - 17
     - make signoff from a clean clone with the new ECO, SIGNOFF PASS
     - +7.6 (func, sign-off)
     - 0
     - +5.5
     - 0
     - 0
     - 71,953
     - 13,895
     - r17_signoff_pass.rst
   * - 18
     - power ratios at SS over steady-state windows, on run 17's final database
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - 71,953
     - 13,895
     - r18_power_ss.rst
   * - 19
     - tree stage variants on run 17's placement; the third routed and ECO'd
     - +11.2 (flow, after the ECO)
     - 0
     - +9.3
     - 0
     - 0 (router)
     - not read
     - not read
     - r19_tree_window.rst
   * - 20
     - make signoff from a clean clone, stopped in detailed routing at 187 violations on M6
     - -0.9 (after the tree's repair)
     - -0.0013
     - +13.0
     - 0
     - 187 (router, stopped)
     - not read
     - not read
     - r20_m8_route.rst
   * - 21
     - make signoff from a clean clone of 9c7512f; SIGNOFF PASS once the figures were recorded
     - +8.6 (func, sign-off)
     - 0
     - +8.7
     - 0
     - 0
     - 71,509
     - 13,720
     - r21_closing.rst
   * - 22
     - trial of the control branch through the final stage, in the working build folder, outline not yet frozen
     - +12.0 (flow, after the leakage stage)
     - 0
     - +9.2 (flow)
     - 0
     - 0 (router)
     - 71,035
     - 13,798
     - r22_control_branch.rst
   * - 23
     - make signoff from a clean clone of 75ee9b2; bench over twelve runs, port skew, leakage stage undone
     - +9.6 (func, sign-off)
     - 0
     - +8.8
     - 0
     - 0
     - not read
     - not read
     - r23_closing_attempt.rst
   * - 24
     - make signoff from a clean clone of 084050a; SIGNOFF FAIL on port skew only once recorded
     - +9.6 (func, sign-off)
     - 0
     - +8.8
     - 0
     - 0
     - 71,267
     - 13,584
     - r24_closing.rst
   * - 25
     - tree stage with leaf gates split; the trial after it read a stale tree database and is void
     - not used
     - not used
     - not used
     - not used
     - not used
     - not used
     - not used
     - r25_residual_tail.rst
   * - 26
     - make signoff from a clean clone of ddcb93a; SIGNOFF FAIL on slew at two tie-net pins and record
     - +4.8 (func, sign-off)
     - 0
     - +12.6
     - 0
     - 0
     - 69,919
     - not read
     - r27_release.rst
   * - 27
     - run 26's build restarted from the ECO stage on b092239; SIGNOFF PASS once recorded
     - +4.1 (func, sign-off)
     - 0
     - +12.5
     - 0
     - 0
     - 69,993
     - 13,661
     - r27_release.rst
   * - 28
     - make signoff from a clean clone of 2c27bda (release 1.1), no restart; SIGNOFF PASS, same figures as run 27
     - +4.1 (func, sign-off)
     - 0
     - +12.5
     - 0
     - 0
     - 69,993
     - 13,661
     - r28_baseline.rst
   * - 29
     - make signoff from a clean clone of bbb1334; stopped in the leakage stage, hold -8.9 after the ECO
     - +20.3 (ECO, extracted)
     - 0
     - -8.9 (ECO, extracted)
     - 0
     - not run
     - not read
     - not read
     - r29_recovery_trial.rst
   * - 30
     - make signoff from a clean clone of 9d50261; SIGNOFF FAIL on routing, drc, lvs (ECO database written after extraction, found in run 32) and record
     - +6.0 (func, sign-off)
     - 0
     - +2.8
     - 0
     - 18,360
     - 65,506
     - 8,532 cells
     - r30_second_route.rst
   * - 31
     - make signoff from a clean clone of 0e3ea6a; SIGNOFF FAIL on routing, drc, lvs (as run 30) and record
     - timing checks pass
     - 0
     - timing checks pass
     - 0
     - 3,407 M3 corner spacing and more
     - 65,506
     - not read
     - r31_release.rst
   * - 32
     - ECO restarted on run 31's route database at bd0cf84, database written before extraction; command's routing, drc and lvs pass on it
     - +21.6 (ECO extraction)
     - 0
     - +1.8 (ECO extraction)
     - 0
     - 0
     - not read
     - not read
     - r32_eco_extraction.rst
   * - 33
     - make signoff from a clean clone of bd0cf84 (the ECO fix); only the three emptied pending rows failed, record open; SIGNOFF PASS with --record and --release
     - +6.0 (func, sign-off)
     - 0
     - +2.8
     - 0
     - 0
     - 65,506
     - 8,532 cells
     - r34_release.rst
   * - 34
     - make signoff from a clean clone of 106d7cc; SIGNOFF OPEN (record only), then SIGNOFF PASS with --record and --release; release 1.2
     - +6.0 (func, sign-off)
     - 0
     - +2.8
     - 0
     - 0
     - 65,506
     - 8,532 cells
     - r34_release.rst
   * - 35
     - release 1.3 ECO on run 34's database, restarted from the patch stage for four versions of the patch and two ways of holding the other wires; 53 nets rerouted, command's routing and frozen (with the M1 exceptions) pass
     - +4.7 (ECO final, flow)
     - 0
     - +3.0 (flow)
     - 0
     - 0
     - 65,506
     - not read
     - r35_eco_patch.rst
   * - 36
     - make signoff from a clean clone of 4d7091b (both releases); the rebuild of release 1.2 left run 34's layout at the detailed router, base digest failed, SIGNOFF FAIL on electrical for release 1.2; stopped during the ECO's sign-off
     - +6.0 (func, sign-off)
     - 0
     - +2.4 (flow)
     - 0
     - 0
     - 65,506
     - not read
     - r36_rebuild.rst
   * - 37
     - release 1.3 ECO stages of 7341dc0 on run 34's database; SIGNOFF PASS with --record (29 checks) and --release (30 checks); every check of ours passes
     - +4.9 (func, sign-off)
     - 0
     - +3.0
     - 0
     - 0
     - 65,506
     - 8,532 cells
     - r37_eco_release.rst
   * - 38
     - release 1.4, a new layout with three port faults mended; make gds from an empty build folder (restarted at the floorplan twice: the outline guard, and the reset pins' test-mode paths to the register port's outputs); the command from a clone of 8f9f7ae with --record: SIGNOFF FAIL on clocks alone (port skew 60.1 ps), SIGNOFF OPEN at cc3be81 with it pending; clock-tree check fails (375.3 ps, skew 122.8 ps); our other checks pass
     - +6.0 (func, sign-off)
     - 0
     - +2.0
     - 0
     - 0
     - 65,676
     - 8,672 cells
     - r38_release.rst
   * - 39
     - release 1.4, the ECO stage times the clock tree again on the routed wires (flavors, one larger buffer, four leaf buffers through a new buffer); run 38's stages to the detailed route kept, ECO to GDS by make; SIGNOFF PASS with --record (28 checks) and with --release; every check of ours passes (clock tree 324.6 ps, skew 65.3 ps; idle 14.96%)
     - +6.0 (func, sign-off)
     - 0
     - +2.2
     - 0
     - 0
     - 65,663
     - 8,670 cells
     - r39_release.rst
   * - 40
     - release 1.5, the clock pin at the minimum M4 width and the stack pads' M3 drawn 38 nm tall; every stage by make from an empty build folder at f988648; SIGNOFF PASS with --record (27 checks) and with --release; the deck's drc also passes with seeds 1 to 4; every check of ours passes, the new short-edge gap check with 0 markers (idle 14.99%)
     - +6.0 (func, sign-off)
     - 0
     - +2.3
     - 0
     - 0
     - 65,654
     - 8,669 cells
     - r40_layout_rules.rst
