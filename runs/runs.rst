Runs
====

One row a run that decided something. WNS and TNS are setup figures at SS in
``func`` with scan flip-flops, clock gates, 5% OCV and 27 ps uncertainty; hold
is at the same stage and corner. Figures that rest on the typical-only SRAM
views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `001 <001_first_synthesis.rst>`_
     - 46cb00a
     - synthesis
     - -2132 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,732 cells and macros
   * - `002 <002_first_placement.rst>`_
     - 865db1a
     - placement
     - -2048
     - -2,700,762
     - +21.5
     - not routed
     - not routed
     - 20,110 cells, 11,517 macros
   * - `003 <003_s1_parse_structure.rst>`_
     - not committed
     - synthesis of the S1 parse alone
     - -189
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,392 cells in the test wrapper
   * - `004 <004_mutants.rst>`_
     - db77cd1
     - mutation run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30 and 18 of 20 caught (second run)
   * - `005 <005_line_level_front_end.rst>`_
     - 177899a
     - placement
     - -49.5
     - -8,749
     - +26.6
     - not routed
     - not routed
     - 20,174 cells, 11,517 macros
   * - `006 <006_slvt_on_failing_paths.rst>`_
     - db823d1
     - placement
     - -38.3
     - -340.5
     - +27.1
     - not routed
     - not routed
     - 20,439 cells, 11,517 macros
   * - `007 <007_first_routed_layouts.rst>`_
     - 7d1fe4e
     - GDS, sign-off timing
     - -0.6 (sign-off)
     - n/a
     - +3.1 (sign-off, FF)
     - none
     - 0 (router)
     - 21,935 cells, 11,517 macros
   * - `008 <008_whole_signoff.rst>`_
     - e76a794
     - GDS, whole sign-off run
     - -11.8 (sign-off)
     - -55.4 (sign-off, 11 ends)
     - +6.2 (sign-off, FF)
     - none
     - 0 router; deck passes (stock rules only)
     - 22,012 cells, 11,517 macros
   * - `009 <009_timer_correlation.rst>`_
     - 4b3dc08
     - routed run-008 netlist, sign-off slack and electrical
     - +8.5 (sign-off)
     - 0 (sign-off)
     - +5.8 (sign-off, FF)
     - none after detailed route
     - 0 (router)
     - 22,315 cells, 11,517 macros
   * - `010 <010_clock_structure.rst>`_
     - 80b1530
     - routed, sign-off timing, own clock-tree check
     - -8.0 (sign-off)
     - -26.8 (sign-off, 6 ends)
     - +9.6 (sign-off, FF)
     - none
     - 0 (router)
     - 21,375 cells, 11,517 macros
   * - `011 <011_power_grid.rst>`_
     - 4677964
     - GDS, sign-off IR, routing and DRC
     - +56.1 (router)
     - n/a
     - n/a
     - none
     - 0 router; deck passes (stock rules only)
     - 22,088 cells, 11,517 macros
   * - `012 <012_b0_eco.rst>`_
     - e26996c
     - B0 ECO on run 008's layout, quick sign-off groups
     - -11.7 (sign-off)
     - -38.7 (sign-off, 8 ends)
     - +1.5 (sign-off, FF, 10 ps)
     - none
     - 0 (router)
     - 22,026 cells, 11,517 macros
   * - `013 <013_mutants.rst>`_
     - 82614d4
     - mutation run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30 and 20 of 20 caught (one argued equivalent)
   * - `014 <014_one_header_slot.rst>`_
     - 2b36606
     - synthesis
     - -8 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 88,967 cells (26,106 um2 estimate)
   * - `015 <015_freeze_layout.rst>`_
     - 897ff05
     - GDS, whole sign-off run
     - -26.5 (sign-off)
     - -3,289 (sign-off, 441 ends)
     - +4.3 (sign-off, FF)
     - none
     - 0 router; deck passes (stock rules only)
     - 18,163 cells, 11,517 macros
   * - `016 <016_b0_on_freeze.rst>`_
     - b6c71ae
     - B0 ECO and sign-off
     - -28.4 (sign-off)
     - -3,456 (sign-off, 449 ends)
     - +4.1 (sign-off, FF, 10 ps)
     - none
     - 0 router
     - 606 instances touched (0.54%)
   * - `017 <017_synthesis_effort.rst>`_
     - 4ee2676
     - GDS, sign-off of slack on A0 and B0
     - +4.0 (sign-off); B0 +2.8
     - 0
     - +9.1 (sign-off); B0 +4.1 (10 ps)
     - none
     - 0 router
     - 17,799 um2 of cells, 106,215 cells
   * - `018 <018_release.rst>`_
     - c9cdcdc
     - release 1.0: make signoff from a clean checkout, SIGNOFF PASS on A0
       and B0
     - +4.0 (sign-off); B0 +2.8
     - 0
     - +9.1 (sign-off, FF); B0 +4.1 (10 ps)
     - none
     - 0 (deck: stock classes only)
     - 17,858 um2 of cells, 11,517 macros; B0 0.33% touched
   * - `019 <019_power_baseline.rst>`_
     - 20041b2
     - release 1.0's power split by group (no layout built)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 119.8 mW at TT, 41.4 of it at the SRAM clock pins (estimate)
   * - `020 <020_sram_clock_gates.rst>`_
     - a2d36d0
     - SRAM clock gates: four layouts to the final stage, sign-off slack,
       power, electrical and clocks on the last, on the fixed outline
     - +7.3 (sign-off); -9.5 on the first layout
     - 0
     - +10.3 (sign-off, FF)
     - not read
     - 0 (router)
     - 17,711 um2 of cells, 57.6% utilization; 82.0 mW at TT (estimate)
   * - `021 <021_b0_setup_guard.rst>`_
     - 01479c4
     - B0 ECO with the setup guard on the release A0; sign-off slack,
       electrical and frozen on B0
     - +2.8 (sign-off, B0)
     - 0
     - +4.1 (sign-off, FF, 10 ps)
     - not read
     - 0 (router)
     - 309 instances touched (0.29%)
   * - `022 <022_ci_time.rst>`_
     - a3e3d1b
     - landing checks side by side on two clean checkouts (23.2 and 24.7
       minutes, from 42.1)
     - -6.7 (placement, as release 1.0)
     - -10.4
     - n/a
     - n/a
     - n/a
     - n/a
   * - `023 <023_release_1_1.rst>`_
     - 44e8537
     - release 1.1: make signoff with the release bars from a clean
       checkout, SIGNOFF PASS on A0 and B0
     - +7.3 (sign-off); B0 +7.3
     - 0
     - +10.3 (sign-off, FF); B0 +5.3 (10 ps)
     - none
     - 0 (deck: stock classes only)
     - 17,711 um2 of cells, 11,517 macros; 82.0 mW; B0 0.51% touched
   * - `024 <024_b1_function.rst>`_
     - f098e03
     - B1 function: bench 16 of 16 on the patched RTL and B1's cases,
       coverage 98.88% of lines and 95.89% of branches, no release 1.1
       record lacking; each rule's cases fail on the other's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (no layout)
   * - `025 <025_mutant_23.rst>`_
     - 30d34a4
     - proof by k-induction (depth 2) that mutant 23 leaves the chunk-size
       digit accept unchanged in every P2 pass; refused on a broken lane
       parse
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `026 <026_shift_models.rst>`_
     - f9034f3
     - hand-off views of an A0 and B0 of the release 1.1 RTL (not run 023's
       layouts) with shift-mode models;
       shift mode timed with every register, supply straps compared
     - +4.0 (read-back, func); B0 +2.8
     - 0
     - +9.1 (read-back, FF, func and shift); B0 +4.1 (10 ps)
     - n/a
     - n/a
     - shift endpoints timed at SS: 7,384 with the kit's clock gate views,
       53,445 corrected
   * - `027 <027_spare_cells.rst>`_
     - e7acb24
     - release 1.2's A0: revision field and 155 spare clusters; final,
       whole sign-off (SIGNOFF PASS, 28 checks)
     - +16.4 (sign-off); TT +138.1, FF +203.0
     - 0
     - +9.9 (sign-off, FF)
     - none
     - 0 (deck: stock classes only)
     - 18,078 um2 of cells (169.5 of them spare), 11,517 macros; 82.0 mW
   * - `028 <028_b0_spares.rst>`_
     - e7acb24
     - B0 on run 027's A0: 385 instances touched (0.35%), spares untouched
     - +14.8 (ECO, sign-off extraction)
     - 0
     - +4.9 (ECO, FF, 10 ps)
     - none
     - n/a
     - n/a
   * - `029 <029_b1_eco.rst>`_
     - 58b63b8
     - B1 on run 028's B0: four spare gates and a tie cell, 12 nets routed
       again, every other wire and every cell as B0's
     - +14.8 (ECO, sign-off extraction)
     - 0
     - +4.9 (ECO, FF, 10 ps)
     - none
     - 0 router violations
     - n/a
   * - `030 <030_release_1_2.rst>`_
     - b7487ef
     - release 1.2: make signoff with the release bars from a clean
       checkout; SIGNOFF PASS on A0 (29 checks, lock and record among
       them) and B0 (30); B1 29 passed, record failed (a figure missing
       from the record file); every own check passing; make handoff of
       A0, B0 and B1
     - +16.4 (sign-off)
     - 0
     - +9.9 (sign-off, FF)
     - none
     - 0 (deck: stock classes only)
     - 18,078 um2 of cells, 11,517 macros; 82.0 mW
   * - `031 <031_release_1_2_b1.rst>`_
     - 898d846
     - release 1.2, second release run: B1's missing record figure
       written by a recording run of the constrained check, then make
       signoff with the release bars from a clean checkout; SIGNOFF PASS
       on A0 (29 checks), B0 (30) and B1 (30); every own check passing
     - +16.4 (sign-off); B0 and B1 +16.9
     - 0
     - +9.9 (sign-off, FF); B0 and B1 +4.9 (10 ps)
     - none
     - 0 (deck: stock classes only)
     - 18,078 um2 of cells, 11,517 macros; 82.0 mW
   * - `032 <032_release_1_3.rst>`_
     - 22f1921
     - release 1.3: the four mends of release 1.2's faults, laid out again;
       make signoff with --record on the working build; SIGNOFF PASS on A0
       (28 checks), B0 (29) and B1 (29); every own check passing;
       make handoff of A0, B0 and B1
     - +10.9 (sign-off); B0 +10.9, B1 +10.9
     - 0
     - +9.3 (sign-off, FF); B0 +2.7, B1 +2.7 (10 ps)
     - 7 gcell edges over the adjusted capacity, with free tracks
     - 0 (deck: stock classes only)
     - 18,386 um2 of cells, 11,517 macros; 82.3 mW
   * - `033 <033_release_1_3_release_run.rst>`_
     - e68bc71
     - release 1.3, release run from a clean checkout: make signoff with the
       release bars; SIGNOFF PASS on A0 (29 checks), B0 (30) and B1 (30);
       every own check passing; netlists and routed DEFs as run 032's
     - +10.9 (sign-off); B0 +10.9, B1 +10.9
     - 0
     - +9.3 (sign-off, FF); B0 +2.7, B1 +2.7 (10 ps)
     - 7 gcell edges over the adjusted capacity, with free tracks
     - 0 (deck: stock classes only)
     - 18,386 um2 of cells, 11,517 macros; 82.3 mW
