# Rabaul-HDM

Rabaul-HDM is the 16-QAM demapper slice of a coherent optical DSP, hardened
as one flat block, `rabaul_hdm`, in ASAP7 at a 1.0625 GHz compute clock.
Four lanes, two per polarization, each quantize an I/Q sample onto a
16 x 16 bin grid, read a 128-bit word of 16 point likelihoods from their
own SRAM table and reduce it to four bit LLRs with 36 min* operators. Each
polarization counts carrier-recovery decisions in a histogram, and a table
builder turns it into exact -log tables that it writes back into the lane
memories on idle cycles. Configuration sits behind 32-bit AHB-Lite on its
own 400 MHz clock. The block was released as 1.0 to 1.4.2 (an ECO, a
1.25 GHz grade, a tape-out base and its metal revision), and its six-lane
derivative as 2.0 with the power-recovery releases 2.1 and 2.1.1.

![Release 1.0: floorplan, one colour a unit, beside the routed layout](doc/images/layout.png)

Release 1.0's block (die 159.462 x 127.980 um) with its six SRAMs in one
row, drawn by `make picture-final`.

## Targets

The statement of work's targets against release 1.0, run 11 (repeated by
runs 13 and 20).

| Target | Required | Measured |
|---|---|---|
| Compute clock at SS 0.63 V 100 C | 941 ps | setup slack +33.5 ps |
| Hold at FF | met | +9.4 ps, func and shift |
| Fabric clock, scan shift | 2.5 ns, 10 ns | met, shift setup +4,850.9 ps |
| Throughput | 16 LLRs per valid cycle | 16 |
| Latency | at most 9 cycles, fixed | 8 in every run |
| Outline | 5:4, 46% starting utilization | 159.462 x 127.980 um, 45.9% |
| Placed cells | about 48,000 planned | 39,465, 2,666 taps, 6 SRAMs |
| SLVT share | at most 35% | 1.9% |
| Static IR drop | within 3% per rail | 1.59% VSS, 1.23% VDD (estimate) |
| Layers | M1 to M7 signal | M2 to M7, M9 straps |
| Clock | port registers within 30 ps, slew 60 ps | port skew 15 ps, slew 26 ps |
| DRC, LVS | no error beyond a stock block's | 0 markers, LVS by trace |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 98.7%, 97.2% |

## Releases

Power is the whole block's on the workload at TT (estimate).

| Release | Commit, tag | Configuration | Make target | Verdict | Checks passed | Runs | Setup SS | Hold FF | Power | Placed cells | Figures' run | Record |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1.0 | `9338043` v1.0 | `rabaul_hdm` | `signoff` | PASS | 29 | 13, 14 | +33.5 ps | +9.4 ps | 54.8 mW | 39,465 | 11 | [1.0](runs/release.rst) |
| 1.1 | `1dc40ad` v1.1 | `rabaul_hdm_eco` | `signoff-rev11` | PASS | 31 | 21, 22 | +33.3 ps | +5.7 ps | 54.9 mW | 39,615 | 21 | [1.1](runs/rev11.rst) |
| 1.2 | `3e73cf7` v1.2 | `rabaul_hdm_1g25` | `signoff-1g25` | PASS | 30 | 32, 33 | +3.6 ps | +6.0 ps | 65.6 mW | 41,815 | 32 | [1.2](runs/rev12.rst) |
| 1.3 | `37d0686` v1.3 | `rabaul_hdm_1g25_base` | `signoff-base` | PASS | 30 | 46 to 48 | +8.5 ps | +5.2 ps | 65.7 mW | 41,940 | 46 | [1.3](runs/rev13.rst) |
| 1.4 | `696fe1d` v1.4 | `rabaul_hdm_1g25_rev2` | `signoff-rev2` | PASS | 31 | 59, 60 | +7.3 ps | +5.2 ps | 65.75 mW (run 52) | 41,940 | 59 | [1.4](runs/rev14.rst) |
| 1.4.1 | `a7369e6` v1.4.1 | `rabaul_hdm_1g25_rev2` | `signoff-rev2` | PASS | 31 | 70, 71 | +7.3 ps | +5.2 ps | as 1.4 | 41,940 | 70 | [1.4.1](runs/rev141.rst) |
| 2.0 | `076d75e` v2.0 | `rabaul_hdm_l6` | `signoff-l6` | PASS | 29 | 72, 73 | +25.5 ps | +4.2 ps | 73.5 mW | 50,388 | 64 | [2.0](runs/rev20.rst) |
| 2.1 | `fcd086c` v2.1 | `rabaul_hdm_l6_lp` | `signoff-l6-lp` | PASS | 30 | 86, 87 | +29.9 ps | +7.6 ps | 71.9 mW | 50,596 | 86 | [2.1](runs/rev21.rst) |
| 1.4.2 | `04fafc1` v1.4.2 | `rabaul_hdm_1g25_rev2` | `signoff-rev2` | PASS | 31 | 120, 121 | +8.2 ps | +5.2 ps | 65.75 mW | 41,940 | 120 | [1.4.2](runs/request_open.rst) |
| 2.1.1 | `04fafc1` v2.1.1 | `rabaul_hdm_l6_lp` | `signoff-l6-lp` | PASS | 30 | 122, 123 | +17.8 ps | +6.3 ps | 72.0 mW | 50,220 | 122 | [2.1.1](runs/request_open.rst) |

Configurations are in `signoff/`. The [release notes](doc/releases.rst)
give each release's figures against its limits, its checks and what it
leaves open.

## Status

All ten releases are signed off, and no item is pending (`signoff/`
holds no pending list). Releases 1.4.2 and 2.1.1 (`04fafc1`) mend a bus
hang after both resets in 1.4 to 2.1 (design review row Z1) and
supersede 1.4.1 and 2.1; `make signoff-rev2` and `make signoff-l6-lp` build
them from `04fafc1` on, and the older releases from their tags. Clean
checkouts signed the older releases off with their recorded figures:
`fcd086c` all (runs 86 to 94), `f11e1f7` 1.0, 1.2 and 1.4.1 (runs 103 to
105), and `561a751` 2.1 (run 111). Commits after `04fafc1` change only
records, documents, comments and a picture.

## Open items

- Paths at an SRAM, power and drop rest on the typical-only SRAM view (release notes).
- DRC ran on 42 of 208 windows, and LVS is by trace (release notes, Release 1.0).
- Six branches of the -log unit stay uncovered, as no histogram reaches them (design review row W1).
- Releases 1.0 to 1.3 need `rst_n` for 11 or 13 cycles in test mode, not one edge (design review row Y3).
- The sign-off RTL comparison leaves 16 to 35 compare points to random cycles (release notes, releases 1.0 to 2.0).
- Releases 1.2 to 1.4.2 keep setup of +3.6 to +8.5 ps (release notes, Releases 1.2 to 1.4).
- Netlist hazard runs have no delays (release notes, Release 1.4).
- Releases 1.4 to 2.1 can hang the bus after both resets (design review row Z1).
- Releases 1.4 to 1.4.2 read one `ID` (release notes, Release 1.4.2).
- Release 2.0 keeps +4.2 ps of hold on the bus inputs (release notes, Release 2.0).
- Releases 2.1 and 2.1.1 meet the 15.1 mW logic goal at 14.877 and 14.951 mW, not the 14.3 mW aim (run record Release 2.1).
- Release 2.1's fabric tree spreads 18.8 ps (run record Release 2.1, section The fabric tree's spread (V2)).
- Release 2.1's read paths cost 0.180 mW more than release 2.0's (run record Release 2.1, section The SRAM model's power (V1)).
- `make lp-equivalence-fails` gives no verdict (run record Release 2.1).
- The read-back trial's proof gives no verdict (run record Release 2.1).
- The power check books no energy on the SRAM address and data-in buses, 0.375 mW in release 1.0, 0.437 in 1.4 and 0.497 in 2.0 and 2.1, unmeasured in 1.1 to 1.3 (integration notes, section Power in parts).

## Tools

The installed `signoff` command (version 1.6d) is the project's sign-off.
The flow also needs OpenROAD, Verilator, KLayout, Python 3.11 and the
tools named in [tools/](tools/README.rst), which holds everything that
names them. `.ci/run` checks that they are present.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's tests and proof, the four-state check, sign-off's
lock, design and bench checks of every release's sources (with coverage
and mutants for release 1.0), the document check, the -log table,
same-cycle meeting and reset tests, the flow
through placement with the floorplan, scan and SLVT checks, the
equivalence of the placed netlist with the RTL, the early sign-off checks
and each of the project's checks on a bad input, where it must fail.
`.ci/run` runs it with four jobs. Results go to the build folder, which
can be a link to a cache folder.

| Release | Build and sign off | Views | Pictures and reports |
|---|---|---|---|
| 1.0 | `make signoff` | `make views` | `make picture-final`, `make picture-drop` |
| 1.1 | `make signoff-rev11` | `make rev11-views` | `make rev11-paths`, `make picture-rev11` |
| 1.2 | `make signoff-1g25` | `make grade-views` | `make grade-groups`, `make picture-1g25` |
| 1.3 | `make signoff-base`, `make base-signoff-metal` | `make base-views` | `make picture-base`, `make picture-drop-base` |
| 1.4.2 | `make signoff-rev2` | | `make rev2-leaf`, `make picture-rev2` |
| 2.0 | `make signoff-l6` | `make l6-views` | `make picture-l6`, `make l6-tree-hclk` |
| 2.1.1 | `make signoff-l6-lp` | `make lp-views` | `make lp-power`, `make -j2 lp-levers`, `make sram-pins`, `make lp-tree-hclk`, `make picture-lp` |

The read-back trial, no release, builds with `make lp-readback-trial`, and
`make lp-readback-equivalence` is its proof, which gives no verdict.

## Repository map

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`design.json` lists it) |
| `tb/` | self-checking testbench, its run list, cell models in `tb/models/` |
| `model/` | reference model, the proof of the table-entry method, their tests |
| `constraints/` | SDC by mode, and the functional SDC of the grade and of the six-lane derivative |
| `flow/` | layout scripts by stage, each release's settings, spare tables, the clock tree report |
| `scripts/` | the project's checks, pictures, power split and classes, SRAM pin tables, drop share, ECO edits, metal splice, GDS merge |
| `signoff/` | sign-off configurations of the releases, the metal-only proof, the streaming windows and the read-back trial, locked limits, the ECO's frozen table |
| `eco/`, `grade/`, `revision/`, `revision2/`, `lanes6/` | RTL and bench patches of releases 1.1 to 2.0, each on the one before, and revision 2's metal changes |
| `lp/` | the clock gates of release 2.1, and in `lp/trials/` the read-back trial's patch |
| `doc/` | specification, interface, design review, integration and release notes, pictures in `doc/images/` |
| `runs/` | table of runs, run records, sign-off excerpts and generated tables |
| `tests/` | test inputs in `tests/cases/`, four-state models in `tests/models/`, benches of the scan flush, four states, -log tables, meetings and netlist hazard runs |
| `tools/` | the tools' make includes, scripts, versions and log excerpts in `tools/logs/` |
| `.ci/` | the CI entry, `run` |

The read-back trial (run record Release 2.1) is no release: its files are
`lp/trials/readback.patch`, `flow/lanes6_lp_readback.tcl` and
`signoff/rabaul_hdm_l6_lp_readback.toml`. `revision2/change.tcl`, the change
of releases 1.4 and 1.4.1, runs at `a7369e6` and in `make rev2-late-netlist-fails`.
