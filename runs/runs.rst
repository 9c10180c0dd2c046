Runs
====

Each row is one run of the flow that decided something. The commit is the
one whose files the run used. Slack is at the SS corner with 5% OCV, the
SRAM's 10% derate and the clock uncertainty in. Area is the standard-cell
area without taps and fill. Hold is the worst over every mode and corner,
and DRC counts the markers that sign-off judges. A dash means the stage was not reached.
Runs 25 and 26 used the files of the grade as they stood before
``ebc8a5c``, which the run record Release 1.2 describes.

.. csv-table:: Runs of the flow
   :header: "No.", "Commit", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area (um2)", "Record"

   1, dcca3c4, synthesis, --, --, --, --, --, "4,664", Trial size and lane count
   2, dcca3c4, "synthesis, 6 lanes", --, --, --, --, --, "5,844", Trial size and lane count
   3, 77dad13, global route, +57.5, 0, --, 5 edges, --, "5,215 (scan netlist)", Trial placement
   4, dc7baa9, "GDS, sign-off run 1", +56.6, 0, +6.8, 0, "1,605", "5,569", First full sign-off
   5, 484675a, "GDS, sign-off run 2", +50.2, 0, +6.6, 0, 0, "5,528", First full sign-off
   6, d3f9cfb, "GDS, sign-off run 3", +33.5, 0, +8.2, 0, 0, "5,535", First full sign-off
   7, 1e6efe5, "make signoff, clean checkout", +33.5, 0, +8.2, 0, 0, "5,535", First full sign-off
   8, a5a3766, "make signoff, clean checkout", +33.5, 0, +8.2, 0, 0, "5,535", First full sign-off
   9, 5e952b5, "make signoff, clean checkout, outline goal", +33.5, 0, +8.2, 0, 0, "5,535", Closure on the frozen outline
   10, 484675a, "GDS, flow timing only (rebuild)", +42.3 (flow), 0, +5.7 (flow), 0, --, --, Closure on the frozen outline
   11, 63a8006, "make signoff, clean checkout", +33.5, 0, +9.4, 0, 0, "5,535", Closure on the frozen outline
   12, 63a8006, "sign-off with --record, same build", +33.5, 0, +9.4, 0, 0, "5,535", Closure on the frozen outline
   13, 9338043, "make signoff, clean checkout (release)", +33.5, 0, +9.4, 0, 0, "5,535", Release 1.0
   14, 9338043, "sign-off with --release, same build", +33.5, 0, +9.4, 0, 0, "5,535", Release 1.0
   15, 5ea93c9, "release 1.1 ECO, first full sign-off", +33.3, 0, -1.4, 0, 0, "5,560", Release 1.1
   16, cd467d6, "release 1.1 ECO, parasitics, power, drop and slack", +33.3, 0, +5.7, --, --, "5,560", Release 1.1
   17, 54b3933, "release 1.1 ECO, full sign-off, working build", +33.3, 0, +5.7, 0, 0, "5,560", Release 1.1
   18, 54b3933, "release 1.1 sign-off with --record, same build", +33.3, 0, +5.7, 0, 0, "5,560", Release 1.1
   19, 9f612a2, "release 1.1 bench on the release 1.0 RTL (fails as it must)", --, --, --, --, --, --, Release 1.1
   20, 1dc40ad, "make signoff, clean checkout (release 1.0 again)", +33.5, 0, +9.4, 0, 0, "5,535", Release 1.1
   21, 1dc40ad, "make signoff-rev11, same checkout (release 1.1)", +33.3, 0, +5.7, 0, 0, "5,560", Release 1.1
   22, 1dc40ad, "release 1.1 sign-off with --release, same build", +33.3, 0, +5.7, 0, 0, "5,560", Release 1.1
   23, a7586ca, "make signoff, clean checkout (release 1.0 again)", +33.5, 0, +9.4, 0, 0, "5,535", Release 1.1
   24, a7586ca, "make signoff-rev11, same checkout (release 1.1 again)", +33.3, 0, +5.7, 0, 0, "5,560", Release 1.1
   25, "before ebc8a5c", "release 1.2 trial: 1.1 sources at 800 ps, global route", -36.8, -101.4, +2.7, --, --, "5,250 (scan netlist)", Release 1.2
   26, "before ebc8a5c", "release 1.2 attempt 1, GDS, own timing", -28.0, -469.9, +6.9, --, 0, --, Release 1.2
   27, ebc8a5c, "release 1.2 attempt 1 with port registers at their pins, sign-off", +3.6, 0, +6.0, 21 edges, 0, "5,830", Release 1.2
   28, ebc8a5c, "release 1.2 sign-off with --record, same build", +3.6, 0, +6.0, 21 edges, 0, "5,830", Release 1.2
   29, 3e73cf7, "make signoff, clean checkout (release 1.0 again)", +33.5, 0, +9.4, 0, 0, "5,535", Release 1.2
   30, 3e73cf7, "make signoff-rev11, same checkout (release 1.1 again)", +33.3, 0, +5.7, 0, 0, "5,560", Release 1.2
   31, 3e73cf7, "release 1.1 sign-off with --release, same build", +33.3, 0, +5.7, 0, 0, "5,560", Release 1.2
   32, 3e73cf7, "make signoff-1g25, second clean checkout (release 1.2)", +3.6, 0, +6.0, 21 edges, 0, "5,830", Release 1.2
   33, 3e73cf7, "release 1.2 sign-off with --release, same build", +3.6, 0, +6.0, 21 edges, 0, "5,830", Release 1.2
   34, "before 63d6a56", "release 1.3 grid attempt 1, GDS, sign-off power and ir", --, --, --, --, --, --, Release 1.3
   35, "before 63d6a56", "release 1.3 grid attempt 2, sign-off power, ir and slack", -20.0, --, +8.0, --, --, --, Release 1.3
   36, "before 63d6a56", "release 1.3 grid attempt 3 (kept), sign-off power, ir, slack, drc", -15.2, --, +6.2, --, 0, --, Release 1.3
   37, "before c4ba08b", "release 1.3 with spares, sign-off slack, logic and power", -17.5, -358.0, +5.8, --, --, --, Release 1.3
   38, "before 7acae50", "run 37's layout from the tree stage with the sample-input changes, own timing", +8.2, 0, +5.8, --, --, --, Release 1.3
   39, 14da7e5, "make signoff-base (fails only the record)", +8.7, 0, +5.9, --, 0, "5,831", Release 1.3
   40, 14da7e5, "release 1.3 sign-off with --record, same build", +8.7, 0, +5.9, --, 0, "5,831", Release 1.3
   41, 8f0f9b8, "make signoff-base, clusters renamed, two buffers each", +8.5, 0, +5.2, --, 0, "5,874", Release 1.3
   42, 8f0f9b8, "metal-only proof on run 41's base, sign-off with --record", +8.5, 0, +5.2, --, 0, "5,874", Release 1.3
   43, 0f2933a, "make signoff, clean checkout (release 1.0 again)", +33.5, 0, +9.4, 0, 0, "5,535", Release 1.3
   44, 0f2933a, "make signoff-rev11, same checkout (release 1.1 again)", +33.3, 0, +5.7, 0, 0, "5,560", Release 1.3
   45, f8d3ccb, "make signoff-1g25, second clean checkout (release 1.2 again)", +3.6, 0, +6.0, --, 0, "5,830", Release 1.3
   46, 37d0686, "make signoff-base, third clean checkout (release 1.3)", +8.5, 0, +5.2, --, 0, "5,874", Release 1.3
   47, 37d0686, "release 1.3 sign-off with --release, same build", +8.5, 0, +5.2, --, 0, "5,874", Release 1.3
   48, 37d0686, "make base-signoff-metal, same checkout (metal-only proof)", +8.5, 0, +5.2, --, 0, "5,874", Release 1.3
   49, "before 6e3134b", "release 1.4 change on cluster centre_3 (request gated there), stage's extracted timing", -32.7, --, +21.8, --, 0, "5,874", Release 1.4
   50, "before 6e3134b", "release 1.4 change on centre_3 and centre_2 through the OR inputs with slack, stage's extracted timing", -96.1, --, +21.8, --, 0, "5,874", Release 1.4
   51, be7ca2a, "release 1.4 change on cluster bridge, whole kept wires as ports, make signoff-rev2 (fails the faults' builds and the record)", +7.3, 0, +5.2, --, 0, "5,874", Release 1.4
   52, 9461dbc, "release 1.4 with ports near the new pins, make signoff-rev2 (fails only the record)", +7.3, 0, +5.2, --, 0, "5,874", Release 1.4
   53, 9461dbc, "release 1.4 sign-off with --record, same build", +7.3, 0, +5.2, --, 0, "5,874", Release 1.4
   54, 9461dbc, "make signoff, clean checkout (release 1.0 again)", +33.5, 0, +9.4, 0, 0, "5,535", Release 1.4
   55, 9461dbc, "make signoff-rev11, same checkout (release 1.1 again)", +33.3, 0, +5.7, 0, 0, "5,560", Release 1.4
   56, 9461dbc, "make signoff-1g25, same checkout (release 1.2 again)", +3.6, 0, +6.0, --, 0, "5,830", Release 1.4
   57, 9461dbc, "make signoff-base, second clean checkout (release 1.3 again)", +8.5, 0, +5.2, --, 0, "5,874", Release 1.4
   58, 9461dbc, "make base-signoff-metal, same checkout (metal-only proof again)", +8.5, 0, +5.2, --, 0, "5,874", Release 1.4
   59, 696fe1d, "make signoff-rev2, third clean checkout (release 1.4)", +7.3, 0, +5.2, --, 0, "5,874", Release 1.4
   60, 696fe1d, "release 1.4 sign-off with --release, same build", +7.3, 0, +5.2, --, 0, "5,874", Release 1.4
   61, "before 12c36d6", "release 2.0 trial placement, scratch folder, no spares", +68.8, 0, --, --, --, "6,462 (scan netlist)", Release 2.0
   62, "12c36d6", "release 2.0 first full pass, make signoff-l6 (stopped at the scan flush: 21 scan enables behind inverter pairs)", +17.8, 0, +5.3, "65 edges, adjusted capacity only", 0, --, Release 2.0
   63, a7369e6, "release 2.0, make signoff-l6 (fails only the record)", +25.5, 0, +4.2, "65 edges, adjusted capacity only", 0, "7,010", Release 2.0
   64, 501a3bf, "release 2.0 with the histogram run's carry build, sign-off with --record, same layout", +25.5, 0, +4.2, --, 0, "7,010", Release 2.0
   65, a7369e6, "make signoff, clean checkout (release 1.0 again)", +33.5, 0, +9.4, 0, 0, "5,535", Release 2.0
   66, a7369e6, "make signoff-rev11, same checkout (release 1.1 again)", +33.3, 0, +5.7, 0, 0, "5,560", Release 2.0
   67, a7369e6, "make signoff-1g25, same checkout (release 1.2 again)", +3.6, 0, +6.0, --, 0, "5,830", Release 2.0
   68, a7369e6, "make signoff-base, second clean checkout (release 1.3 again)", +8.5, 0, +5.2, --, 0, "5,874", Release 2.0
   69, a7369e6, "make base-signoff-metal, same checkout (metal-only proof again)", +8.5, 0, +5.2, --, 0, "5,874", Release 2.0
   70, a7369e6, "make signoff-rev2, same checkout (release 1.4.1)", +7.3, 0, +5.2, --, 0, "5,874", Release 1.4.1
   71, a7369e6, "release 1.4.1 sign-off with --release, same build", +7.3, 0, +5.2, --, 0, "5,874", Release 1.4.1
   72, 076d75e, "make signoff-l6, third clean checkout (release 2.0)", +25.5, 0, +4.2, --, 0, "7,010", Release 2.0
   73, 076d75e, "release 2.0 sign-off with --release, same build", +25.5, 0, +4.2, --, 0, "7,010", Release 2.0
   74, 57e1529, "release 2.0 power-only sign-off over the streaming window (logic 19.91 mW)", --, --, --, --, --, "7,010", Release 2.1
   75, "before 27d8cf9", "release 2.1 first layout, flow timing and power-only sign-off (logic 14.94 mW; clk 6.6 ps late at SS)", --, --, --, --, --, --, Release 2.1
   76, 27d8cf9, "release 2.1 with the bridge region and tree A, flow timing and power-only sign-off (logic 14.90 mW)", +29.6 (flow), 0, +8.0 (flow), 0, --, --, Release 2.1
   77, 74f9637, "release 2.1 with the fabric tree by hand, flow timing and power-only sign-off (logic 15.007 mW)", +13.7 (flow), 0, +4.5 (flow), 0, --, --, Release 2.1
   78, 1c6e73a, "release 2.1 with the insertion held after routing, sign-off with --record (logic 14.877 mW)", +29.9, 0, +7.6, --, 0, "6,981", Release 2.1
   79, 1c6e73a, "release 2.1 power-only sign-off over the streaming window, same layout (logic 18.34 mW)", --, --, --, --, --, "6,981", Release 2.1
   80, 74f9637, "make signoff, clean checkout (release 1.0 again)", +33.5, 0, +9.4, 0, 0, "5,535", Release 2.1
   81, 74f9637, "make signoff-rev11, same checkout (release 1.1 again)", +33.3, 0, +5.7, 0, 0, "5,560", Release 2.1
   82, 74f9637, "make signoff-1g25, same checkout (release 1.2 again)", +3.6, 0, +6.0, --, 0, "5,830", Release 2.1
   83, 74f9637, "make signoff-base, same checkout (release 1.3 again)", +8.5, 0, +5.2, --, 0, "5,874", Release 2.1
   84, 74f9637, "make base-signoff-metal, same checkout (metal-only proof again)", +8.5, 0, +5.2, --, 0, "5,874", Release 2.1
   85, 74f9637, "make signoff-rev2, same checkout (release 1.4.1 again)", +7.3, 0, +5.2, --, 0, "5,874", Release 2.1
   86, fcd086c, "make signoff-l6-lp, clean checkout (release 2.1)", +29.9, 0, +7.6, --, 0, "6,981", Release 2.1
   87, fcd086c, "release 2.1 sign-off with --release, same build", +29.9, 0, +7.6, --, 0, "6,981", Release 2.1
   88, fcd086c, "make signoff-l6, same checkout (release 2.0 again)", +25.5, 0, +4.2, --, 0, "7,010", Release 2.1
   89, fcd086c, "make signoff, second clean checkout (release 1.0 again)", +33.5, 0, +9.4, 0, 0, "5,535", Release 2.1
   90, fcd086c, "make signoff-rev11, same checkout (release 1.1 again)", +33.3, 0, +5.7, 0, 0, "5,560", Release 2.1
   91, fcd086c, "make signoff-1g25, same checkout (release 1.2 again)", +3.6, 0, +6.0, --, 0, "5,830", Release 2.1
   92, fcd086c, "make signoff-base, same checkout (release 1.3 again)", +8.5, 0, +5.2, --, 0, "5,874", Release 2.1
   93, fcd086c, "make base-signoff-metal, same checkout (metal-only proof again)", +8.5, 0, +5.2, --, 0, "5,874", Release 2.1
   94, fcd086c, "make signoff-rev2, same checkout (release 1.4.1 again)", +7.3, 0, +5.2, --, 0, "5,874", Release 2.1
   95, d6710af, "make signoff-l6-lp, clean checkout (release 2.1 again, layouts of both releases for findings V1 and V2)", +29.9, 0, +7.6, --, 0, "6,981", Release 2.1
   96, d6710af, "release 2.0 power-only sign-off, same checkout (73.499 mW)", --, --, --, --, --, "7,010", Release 2.1
   97, d6710af, "make -j2 lp-levers, same checkout (lever table with the SRAM model)", --, --, --, --, --, --, Release 2.1
   98, 68c8bdb, "SRAM pin tables of runs 96 and 95 and fabric tree reports of both layouts (scripts of 68c8bdb on the builds of run 95)", --, --, --, --, --, --, Release 2.1
   99, 49b0cbc, "make signoff-l6-lp, clean checkout (release 2.1 again: both final DEFs byte-identical to run 95's)", +29.9, 0, +7.6, --, 0, "6,981", Release 2.1
   100, 49b0cbc, "make sram-pins, same checkout (tables identical to run 98's)", --, --, --, --, --, --, Release 2.1
   101, 9710cfe, "make lp-readback-trial, clean checkout (read-back trial, not a release; power check under 20b0323's configuration)", +22.3 (flow), 0, +7.5 (flow), --, --, --, Release 2.1
   102, 9710cfe, "make lp-readback-equivalence, same checkout", --, --, --, --, --, --, Release 2.1
   103, f11e1f7, "make signoff, clean checkout (release 1.0 again, the figures of finding Y2)", +33.5, 0, +9.4, 0, 0, "5,535", Tests of the open items
   104, f11e1f7, "make signoff-1g25, same checkout (release 1.2 again, its coverage and mutants)", +3.6, 0, +6.0, --, 0, "5,830", Tests of the open items
   105, f11e1f7, "make signoff-rev2, same checkout (release 1.4.1 again, the final netlists of run 110)", +7.3, 0, +5.2, --, 0, "5,874", Tests of the open items
   106, a82da50, "make sram-pins-4lanes on runs 103 and 105 (SRAM buses 0.375 and 0.437 mW)", --, --, --, --, --, --, Tests of the open items
   107, 561a751, "make neglog-test, neglog-test-fails and neglog-coverage (thresholds 1 and 2 covered)", --, --, --, --, --, --, Tests of the open items
   108, 561a751, "make meet-test and meet-test-fails (six same-cycle meetings on releases 1.0 to 2.1)", --, --, --, --, --, --, Tests of the open items
   109, fde8313, "make grade-hazard, grade-hazard-fails, test-mode-reset-miss, test-mode-reset-lengths and grade-bench-reset13 (K3, Y3)", --, --, --, --, --, --, Tests of the open items
   110, a82da50, "make rev2-hazard-netlist and rev2-hazard-netlist-fails on run 105's final netlists", --, --, --, --, --, --, Tests of the open items
   111, 561a751, "make signoff-l6-lp, clean checkout (release 2.1 again, 38.8 minutes)", +29.9, 0, +7.6, --, 0, "6,981", Tests of the open items
   112, 3e84f75, "make signoff-rev2 (release 1.4.2's first build; SIGNOFF FAIL on lock, the locked bench patch edited, and faults, whose cases patched the old change)", +8.2, 0, +5.2, --, 0, "5,874", Releases 1.4.2 and 2.1.1
   113, 18a0404, "make signoff-rev2 with the fault cases of 4b2110a (SIGNOFF PASS, 31 passed)", +8.2, 0, +5.2, --, 0, "5,874", Releases 1.4.2 and 2.1.1
   114, 3e84f75, "make signoff-l6-lp, stopped at release 2.0's scan stitch (chain 7)", --, --, --, --, --, --, Releases 1.4.2 and 2.1.1
   115, 6dc5d51, "make signoff-l6-lp, stopped at the spare table check (pins moved with the netlist)", --, --, --, --, --, --, Releases 1.4.2 and 2.1.1
   116, 4b3ae3a, "make signoff-l6-lp, stopped at the spare table check (lane regions)", --, --, --, --, --, --, Releases 1.4.2 and 2.1.1
   117, 4857b32, "make signoff-l6-lp (SIGNOFF PASS, 30 passed)", +17.8, 0, +6.3, --, 0, "6,971", Releases 1.4.2 and 2.1.1
   118, 04fafc1, "hazard runs on the RTL of releases 1.3 to 2.1, late_bus_reset and the mutant 14 runs among them", --, --, --, --, --, --, Releases 1.4.2 and 2.1.1
   119, 04fafc1, "make rev2-hazard-netlist, rev2-hazard-netlist-fails and rev2-late-netlist-fails", --, --, --, --, --, --, Releases 1.4.2 and 2.1.1
   120, 04fafc1, "make signoff-rev2, clean checkout (release 1.4.2, 1,051 s)", +8.2, 0, +5.2, --, 0, "5,874", Releases 1.4.2 and 2.1.1
   121, 04fafc1, "sign-off with --release, same build (release 1.4.2)", +8.2, 0, +5.2, --, 0, "5,874", Releases 1.4.2 and 2.1.1
   122, 04fafc1, "make signoff-l6-lp, clean checkout (release 2.1.1, release 2.0's layout first, 2,552 s beside run 120)", +17.8, 0, +6.3, --, 0, "6,971", Releases 1.4.2 and 2.1.1
   123, 04fafc1, "sign-off with --release, same build (release 2.1.1)", +17.8, 0, +6.3, --, 0, "6,971", Releases 1.4.2 and 2.1.1
   124, 04fafc1, "make signoff-l6, same checkout (release 2.0's flow on the mended sources, no release)", +30.7, 0, +6.2, --, 0, "6,975", Releases 1.4.2 and 2.1.1
