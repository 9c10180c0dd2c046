# Rabaul-HDM

Rabaul-HDM is the 16-QAM demapper slice of a coherent optical DSP, hardened
as one flat block, `rabaul_hdm`, in ASAP7 at a 1.0625 GHz compute clock.
Four lanes, two per polarization, each quantize an I/Q sample onto a 16 x 16
bin grid, read a 128-bit word of 16 point likelihoods from their own SRAM
table and reduce it to four bit LLRs with a shared network of 36 min*
operators. Each polarization counts carrier-recovery decisions in a
histogram, and a table builder smooths it and writes exact -log tables back
into the lane memories on idle cycles. Configuration sits behind 32-bit
AHB-Lite on its own 400 MHz clock.

![Placed layout, one colour a unit](doc/images/placed.png)

The picture shows the placed block (die 159.5 x 128.0 um): the six SRAMs in
one row, the lanes at their read pins in the streets and bands, and the
builders, histograms and register file around street H.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the
flow through placement have landed; clock trees, routing and the GDS are
being brought up, and the full sign-off run has not been made. Figures below
come from commit `77dad13` unless a row says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Compute clock at SS 0.63 V 100 C | 941 ps | WNS +57.5 ps on global routes, ideal clocks | trial placement |
| Hold at FF | met | not yet measured | |
| Throughput | 16 LLRs per valid cycle | see the testbench | workload run |
| Latency | at most 9 cycles, fixed | 8 cycles by design | workload run |
| Outline | 5:4, 46% starting utilization | 159.462 x 127.980 um die, 45.9% | trial placement |
| Placed cells | about 48,000 planned | 37,528 cells, 2,670 taps, 6 SRAMs | trial placement |
| SLVT share | at most 35% of cells | 10.9% | trial placement |
| Static IR drop | within 3% per rail | not yet run | |
| Layers | M1 to M7 signal, M8 and M9 power | M2 to M7 signal, M9 mesh | trial placement |
| Sign-off | SIGNOFF PASS | not yet run in full | |

What is closed: the specification, the reference model with its proof of
the table-entry method, the full-size RTL, the constraints of both modes,
synthesis with equivalence to the RTL, and placement on the designed
floorplan with timing met at SS. What is open is listed in
`signoff/pending` and `tb/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, its run list and its misses |
| `model/` | reference model, the exhaustive proof of the table-entry method, their tests |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | layout scripts (OpenROAD commands) by stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan check, pictures, flavour share |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs written here (`cases/`) and from elsewhere (`fixtures/`) |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off, together with the tools named in `tools/README.rst`,
OpenROAD, Verilator, KLayout and Python 3.11. `.ci/run` checks that they
are present.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests and proof, the sign-off checks of the design and
testbench, the flow through placement with its floorplan and scan checks,
the equivalence of the placed netlist with the RTL and the early sign-off
checks on the placed layout. `make signoff` rebuilds the block and runs the
full sign-off. Results go to `build/`, which can be a link to a cache
folder.
