====
Runs
====

Each row is one run of the flow or of sign-off that decided something. A
record of its own, titled with the run's name, stands beside this table
where the run changed the design or the flow, failed ones too. Slack is at the slow corner (SS) in mode
``func`` for setup and at the fast corner (FF) for hold, unless the stage
times ideal clocks, where hold is at SS. Cell counts of the top are its own
cells, with the partitions as blocks.

.. csv-table::
   :header: "Run", "Commit", "Level", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area"
   :widths: 6, 8, 12, 14, 7, 7, 7, 7, 6, 16

   "P1", "fd17677", "output_port", "placement", "+39.2", "0", "+40.3 (ideal)", "n/a", "n/a", "7,700 synth cells, 50.7%"
   "T1", "72852fd", "enargite_switch", "placement", "-5.9", "-5.9", "n/a", "n/a", "n/a", "48,066 synth cells, 46.9%"
   "G1", "72852fd", "enargite_switch", "grid-only IR", "", "", "", "", "", "1.07% VDD, 1.02% VSS"
   "P2", "dc54ee2", "output_port", "sign-off", "+29.8", "0", "+10.1", "0", "0", "12,256 cells, 53.96%"
   "C1", "25b9a60", "output_port", "CI gates", "", "", "", "", "", ""
   "W1", "d8c25e6", "enargite_switch", "RTL bench", "", "", "", "", "", ""
   "T2", "51c8416", "enargite_switch", "ECO, GDS", "-20.2", "-63.6", "-5.5", "1 track", "0", "114,941 cells, 45.5%"
   "S1", "453a698", "both", "own checks", "", "", "", "", "", "scan, reset and Vt checks pass"
   "T3", "72acf58", "enargite_switch", "ECO, GDS, sign-off", "+16.8", "0", "+12.0", "1 track", "0", "120,205 cells, 45.8%"
   "F1", "72acf58", "both", "flat timing", "+24.7", "0", "+11.3", "", "", "T2 layout: -62.9 ps, T3: pass"
   "I1", "72acf58", "both", "IR at 1.25x", "", "", "", "", "", "2.111% VDD, 1.905% VSS"
   "P3", "9c54101", "output_port", "sign-off", "+29.8", "0", "+10.1", "0", "0", "12,256 cells, 53.96%, OPEN"
   "T3b", "f639915", "enargite_switch", "sign-off", "+16.8", "0", "+12.0", "", "0", "123,057 cells, OPEN, 1.466% drop"
   "W2", "5fbc947", "enargite_switch", "model experiment", "", "", "", "", "", "backoff draws cannot fix the rotating cases"
   "W3", "6132f3a", "enargite_switch", "model experiment", "", "", "", "", "", "new request protocol: every bench figure met at seed 1"
   "P4", "52b3423", "output_port", "sign-off", "+34.0", "0", "+9.7", "0", "0", "12,629 cells, 53.82%, SIGNOFF PASS"
   "T4a", "44697a5", "enargite_switch", "global route", "", "", "", "741 gcells", "", "stopped: overflow"
   "T4b", "63ad406", "enargite_switch", "global route", "", "", "", "388 gcells", "", "stopped: overflow"
   "T4c", "63ad406", "enargite_switch", "global route", "-67.0 (placed)", "", "", "3,608 gcells", "", "stopped: overflow"
   "T4d", "c028430", "enargite_switch", "global route", "-23.7 (placed)", "", "", "298 gcells", "", "stopped: overflow"
   "T4e", "166a6c8", "enargite_switch", "ECO, GDS", "+0.2", "0", "+10.5", "routed", "0", "slack check +0.055 ps"
   "T4g", "52b3423", "enargite_switch", "ECO, GDS", "+1.5", "0", "+10.4", "routed", "", "ECO margin 10 ps, sign-off cut off by a machine stop"
   "P5", "e64f458", "output_port", "sign-off", "+40.7", "0", "+10.2", "0", "0", "12,479 cells, 53.70%, SIGNOFF PASS"
   "T5", "e64f458", "enargite_switch", "sign-off", "+5.6", "0", "+6.5", "0", "0", "118,035 cells, 42.6%, SIGNOFF PASS"
   "F2", "e64f458", "both", "flat timing", "+15.3", "0", "+9.8", "", "", "every mode and corner met"
   "I2", "e64f458", "both", "IR at 1.25x", "", "", "", "", "", "1.895% VDD, 2.089% VSS"
   "S2", "e64f458", "both", "own checks", "", "", "", "", "", "scan, reset, Vt and floorplan checks pass"
   "H2", "4fdf8bd", "both", "hand-off check", "", "", "", "", "", "23 of 24 read-backs within 18.75 ps"
   "P5r", "5352c33", "output_port", "release sign-off", "+40.7", "0", "+10.2", "0", "0", "SIGNOFF PASS with the release bars"
   "T5r", "5352c33", "enargite_switch", "release sign-off", "+5.6", "0", "+6.5", "0", "0", "SIGNOFF PASS with the release bars"
   "U1", "e767292", "enargite_switch", "ECO, power", "+20.1 (flow)", "0", "+10.4 (flow)", "routed", "", "head lanes closed on the far side (working tree), 197.8 mW"
   "U2", "c16df4f", "enargite_switch", "ECO, power", "+15.0 (flow)", "0", "+12.2 (flow)", "routed", "", "review's fixes, smaller repeaters, 200.4 mW stage power"
   "U3", "72c2b3c", "enargite_switch", "slack and power", "-3.5", "-3.5", "+12.7", "routed", "", "hold cells, 188.5 mW; scan_in[31] to u_port7 short"
   "U4", "a2d91ea", "enargite_switch", "ECO, slack", "-2.0", "-2.0", "+7.9", "routed", "", "scan inputs on lanes; head_valid 0 to u_port7 short"
   "U5", "f53f99f", "enargite_switch", "slack", "+12.9", "0", "+12.6", "routed", "", "SLVT on the lanes without side gates"
   "P6", "f53f99f", "output_port", "sign-off", "+40.7", "0", "+10.2", "0", "0", "12,479 cells, 53.70%, 4.252 mW, SIGNOFF PASS"
   "T6", "f53f99f", "enargite_switch", "sign-off", "+12.9", "0", "+12.6", "0", "0", "113,980 cells, 41.95%, 181.6 mW, SIGNOFF PASS"
   "F3", "f53f99f", "both", "flat timing", "+12.2", "0", "+10.8", "", "", "every mode and corner met"
   "I3", "f53f99f", "both", "IR at 1.25x", "", "", "", "", "", "1.678% VDD, 1.791% VSS, seed 1"
   "I4", "f53f99f", "both", "IR at 1.25x", "", "", "", "", "", "1.771% VDD, 1.831% VSS, seed 70; 215.2 mW"
   "S3", "f53f99f", "both", "own checks", "", "", "", "", "", "scan, reset, Vt and floorplan checks pass"
   "H3", "f53f99f", "both", "hand-off check", "", "", "", "", "", "23 of 24 read-backs within 18.75 ps"
   "E1", "2da5eec", "enargite_switch", "ECO rounds", "", "", "", "routed", "0", "five failed rounds: 4,581 to 277 cells added, repair on start cells and nets, slew misses"
   "E2", "2da5eec", "enargite_switch", "ECO, GDS", "+9.0 (flow)", "0", "+12.7 (flow)", "routed", "0", "release 1.2: 344 cells added, none moved, removed or resized"
   "P7", "dd5c95f", "output_port", "sign-off", "+40.7", "0", "+10.2", "0", "0", "same layout as P6, SIGNOFF PASS"
   "T7", "8dc2d7e", "enargite_switch", "sign-off, stopped", "+12.9", "0", "+12.6", "0", "", "release 1.1's top again: 22 checks passed, stopped for memory and time (record P7, T7, T8)"
   "T8", "8dc2d7e", "enargite_switch", "sign-off", "+15.3", "0", "+12.6", "0", "0", "release 1.2, changed top: 114,324 cells, 41.98%, 181.7 mW, 344 added, none moved, PASS"
   "F4", "8dc2d7e", "both", "flat timing", "+12.2", "0", "+10.8", "", "", "release 1.1's layouts, as F3"
   "F5", "8dc2d7e", "both", "flat timing", "+12.8", "0", "+10.8", "", "", "changed top, every mode and corner met"
   "I5", "8dc2d7e", "both", "IR at 1.25x", "", "", "", "", "", "release 1.1: 1.678% VDD, 1.791% VSS, seed 1"
   "I6", "8dc2d7e", "both", "IR at 1.25x", "", "", "", "", "", "release 1.1: 1.771% VDD, 1.831% VSS, seed 70; 215.2 mW"
   "I7", "8dc2d7e", "both", "IR at 1.25x", "", "", "", "", "", "changed top: 1.678% VDD, 1.792% VSS, seed 1"
   "I8", "8dc2d7e", "both", "IR at 1.25x", "", "", "", "", "", "changed top: 1.772% VDD, 1.832% VSS, seed 70; 215.3 mW"
   "S4", "8dc2d7e", "both", "own checks", "", "", "", "", "", "release 1.1: scan, reset, Vt, floorplan and wrapper checks pass"
   "S5", "8dc2d7e", "enargite_switch", "own checks", "", "", "", "", "", "changed top: 48 chains (ring 544), reset, Vt 8.4%, floorplan, wrappers pass"
   "H4", "8dc2d7e", "both", "hand-off check", "", "", "", "", "", "20 of 24 read-backs within 18.75 ps; the changed top's shift setup 26.8 to 62.1 ps apart"
   "P8", "8f4f4c1", "output_port", "sign-off", "+40.7", "0", "+10.2", "0", "0", "same layout as P6, SIGNOFF PASS, rebuilt on a replaced machine"
   "T9", "24ae394", "enargite_switch", "sign-off", "+12.9", "0", "+12.6", "0", "0", "release 1.1's top again, beside T10: 113,980 cells, 181.6 mW, record 37 of 37, PASS"
   "T10", "24ae394", "enargite_switch", "sign-off", "+15.3", "0", "+12.6", "0", "0", "release 1.2, changed top, beside T9: 344 added, none moved, 181.7 mW, PASS"
   "F6", "24ae394", "both", "flat timing", "+12.2", "0", "+10.8", "", "", "release 1.1's layouts, as F3"
   "F7", "24ae394", "both", "flat timing", "+12.8", "0", "+10.8", "", "", "changed top, as F5"
   "I9", "24ae394", "both", "IR at 1.25x", "", "", "", "", "", "release 1.1: 1.678% VDD, 1.791% VSS, seed 1"
   "I10", "24ae394", "both", "IR at 1.25x", "", "", "", "", "", "release 1.1: 1.771% VDD, 1.831% VSS, seed 70"
   "I11", "24ae394", "both", "IR at 1.25x", "", "", "", "", "", "changed top: 1.678% VDD, 1.792% VSS, seed 1"
   "I12", "24ae394", "both", "IR at 1.25x", "", "", "", "", "", "changed top: 1.772% VDD, 1.832% VSS, seed 70"
   "S6", "24ae394", "both", "own checks", "", "", "", "", "", "release 1.1: scan, reset, Vt, floorplan and wrapper checks pass"
   "S7", "24ae394", "enargite_switch", "own checks", "", "", "", "", "", "changed top: scan, reset, Vt, floorplan and wrapper checks pass"
   "V1", "b120678", "enargite_switch", "hold trial", "", "", "+10.1 (global routes)", "", "", "copy of T10, untouched: 20,841 hold buffers, 182.90 mW stage power"
   "V2", "b120678", "enargite_switch", "hold trial", "", "", "+3.7 (global routes)", "", "", "hold once at missed ends: 10,439 buffers, 181.92 mW"
   "V3", "b120678", "enargite_switch", "hold trial", "", "", "+2.5 (global routes)", "", "", "V2 and register file lead: 9,523 buffers, 181.48 mW"
   "V4", "b120678", "enargite_switch", "hold trial", "", "", "+4.1 (global routes)", "", "", "V2 and scan by leaf: 8,510 buffers, 181.91 mW"
   "V5", "b120678", "enargite_switch", "hold trial", "", "", "+6.0 (global routes)", "", "", "all three fixes: 7,335 buffers, 181.48 mW"
   "R1", "working tree", "enargite_switch", "final timing", "-20.2 (flow)", "-5,177", "+7.5 (flow)", "routed", "", "hold in the ECO round with stock padding: 14,962 cells added, 750 setup ends"
   "R2", "b120678", "enargite_switch", "final timing", "+2.7 (flow)", "0", "+9.9 (flow)", "routed", "", "release 1.3's layout: 5,824 hold buffers, 181.56 mW stage, sign-off slack +8.8 / +9.9, power 180.7 mW"
   "R3", "working tree", "enargite_switch", "final timing", "-16.0 (flow)", "-61.5", "+10.1 (flow)", "routed", "", "register file clock sources nearer: 182.11 mW stage"
   "R4", "working tree", "enargite_switch", "final timing", "+1.1 (flow)", "0", "+7.7 (flow)", "routed", "", "R3 with a lead of 70 ps: 181.47 mW stage"
   "P9a", "caa04f5", "output_port", "sign-off", "+40.7", "0", "+10.2", "0", "0", "first release call: gatesim FAIL on the pressure run, the top not run"
   "P9", "e241bd7", "output_port", "sign-off", "+40.7", "0", "+10.2", "0", "0", "same layout as P6, SIGNOFF OPEN: gatesim pressure run (tool: row), 4.252 mW, drop 0.177%"
   "T11", "e241bd7", "enargite_switch", "sign-off", "+8.8", "0", "+9.9", "0", "0", "release 1.3: 99,155 cells, 180.7 mW against the goal of 180.0, drop 1.436%, SIGNOFF OPEN"
   "F8", "e241bd7", "both", "flat timing", "+10.2", "0", "+5.5", "", "", "shift +424.4 ps"
   "I13", "e241bd7", "both", "IR at 1.25x", "", "", "", "", "", "1.837% VDD, 1.679% VSS, seed 1"
   "I14", "e241bd7", "both", "IR at 1.25x", "", "", "", "", "", "1.857% VDD, 1.813% VSS, seed 70; 212.0 mW"
   "S8", "e241bd7", "both", "own checks", "", "", "", "", "", "48 chains (ring 544), reset, Vt 12.1% / 4.5%, floorplans, wrappers, fold equivalence, pressure run on the netlist pass"
   "H5", "working tree", "both", "hand-off check", "", "", "", "", "", "24 of 24 read-backs within 18.75 ps; widest the partition's shift setup, 18.2 ps"
   "P9g", "fdb6100", "output_port", "gatesim alone", "", "", "", "", "", "signoff 1.6d: the pressure run still fails by one edge; traced in a copy of its build"
   "R5", "working tree", "enargite_switch", "final timing", "+11.1 (flow)", "0", "-0.4 (flow)", "routed", "", "floor registers guided beside their partners: hold missed at 6 ingress inputs; not taken"
   "R6", "working tree", "enargite_switch", "final timing", "+11.1 (flow)", "0", "-0.3 (flow)", "routed", "", "R5 and a second hold round, SS and FF loaded: 5 cells added; not taken"
   "R7", "working tree", "enargite_switch", "final timing", "-84.3 (flow)", "-14,696", "+7.4 (flow)", "routed", "", "second hold round at FF alone: 392 cells added, 1,065 resized; not taken"
   "P10", "d81d14a", "output_port", "sign-off", "+40.7", "0", "+10.2", "0", "0", "release run on a replaced machine: as P9, SIGNOFF OPEN (gatesim pressure run, tool: row)"
   "T12", "d81d14a", "enargite_switch", "sign-off", "+8.8", "0", "+9.9", "0", "0", "release run: as T11, 180.7 mW against the goal of 180.0, SIGNOFF OPEN; make signoff 93 min 29 s, 29.3 GB"
   "F9", "d81d14a", "both", "flat timing", "+10.2", "0", "+5.5", "", "", "as F8"
   "I15", "d81d14a", "both", "IR at 1.25x", "", "", "", "", "", "as I13: 1.837% VDD, 1.679% VSS"
   "I16", "d81d14a", "both", "IR at 1.25x", "", "", "", "", "", "as I14: 1.857% VDD, 1.813% VSS; 212.0 mW"
   "S9", "d81d14a", "both", "own checks", "", "", "", "", "", "as S8, every bad input fails"
   "H6", "d81d14a", "both", "hand-off check", "", "", "", "", "", "24 of 24 within 18.75 ps, as H5"
   "W4", "763c073", "enargite_switch", "model and RTL bench", "", "", "", "", "", "rotating permutations over 64 urgency draws: worst 6.99 skewed, 7.72 stalled, against 7.9"
   "P11", "1c448d1", "output_port", "sign-off", "+40.7", "0", "+10.2", "0", "0", "make signoff on a replaced machine, empty build folder: final DEF bf48782 again, as P10; SIGNOFF OPEN (gatesim pressure run, tool: row, tried again with signoff 1.6d)"
   "T13", "1c448d1", "enargite_switch", "sign-off", "+8.8", "0", "+9.9", "0", "0", "same run: final DEF 3b1b2515 again, as T12, 180.7 mW against 180.0, SIGNOFF OPEN; make signoff 1 h 38 min, largest process 17.6 GB"
   "F10", "1c448d1", "both", "flat timing", "+10.2", "0", "+5.5", "", "", "as F9"
   "I17", "1c448d1", "both", "IR at 1.25x", "", "", "", "", "", "as I15: 1.837% VDD, 1.679% VSS"
   "I18", "1c448d1", "both", "IR at 1.25x", "", "", "", "", "", "as I16: 1.857% VDD, 1.813% VSS"
   "S10", "1c448d1", "both", "own checks", "", "", "", "", "", "as S9, every bad input fails"
   "P12", "a87c38b", "output_port", "sign-off", "+40.7", "0", "+10.2", "0", "0", "make signoff after the plan's change (sign-off only, layouts unchanged): as P11, SIGNOFF OPEN (gatesim pressure run, tool: row)"
   "T14", "a87c38b", "enargite_switch", "sign-off", "+8.8", "0", "+9.9", "0", "0", "same run: as T13, 180.7 mW against 180.0, SIGNOFF OPEN; make signoff 1 h 29 min, largest process 23.4 GB; own checks with unchanged inputs not redone, their bad inputs failed again"
   "W5", "3ce80a7", "enargite_switch", "model and RTL harness", "", "", "", "", "", "rotating permutations from a core reset over 1,000 draws, RTL equal to the model: worst 7.44 skewed, 7.49 after a 74-cycle withholding (3,000 after 300), not floors"
