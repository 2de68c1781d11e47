# Release runs

## 1. Design

A release is built by one target, outside CI, from a clean checkout:

    make release

The target checks that the checkout holds no change, synthesizes `tsf_top`
once (`make synth`), and places and routes the netlist on the committed seed
1 and on seeds 2, 3 and 4 at the same time. Each seed has its own folder
`build/release/seed<N>` with the command line, the log, the report with
detailed timing, the routed design and the configuration. The nextpnr command
is that of `make pack` apart from seed, paths and `--detailed-timing-report`,
and it carries no allow-fail or allow-unconstrained option. The reports, the
crossing report and the bitstream of seed 1 follow, then the netlist smoke
test. The four-state run, line coverage and the full-length run start at the
beginning beside synthesis, because they do not need the netlist.

Every part runs even when an earlier one fails. Each writes its log and a
status line to `build/release`, and the target ends with `N passed, N failed`
and fails if any part failed.

## 2. Parts

The parts and their pass conditions are listed below.

| Part | Command | Passes when |
|---|---|---|
| checkout | `make release-checkout` | `git status --porcelain` is empty |
| self-tests | `make release-self-tests` | the clock closure and crossing reports fail on each spoilt input, and the crossing report passes on its case design |
| synth | `make synth` | Yosys writes `build/synth/tsf_top.json` |
| pnr | `make release-pnr` | every seed leaves a routed design and a report |
| pnr-report | `make release-pnr-report` | seed 1 and at least one of seeds 2 to 4 meet every clock, and all four are reported |
| crossings | `make release-crossings` | every crossing is in the clock plan, every row has a net, every bound holds, and the self-test passes |
| bitstream | `make release-bitstream` | `ecppack` packs the configuration of seed 1 |
| netlist-smoke | `make netlist-smoke` | the synthesized netlist passes the pin checks of the smoke case |
| four-state | `make top-four-state` | no unknown control output after reset in Icarus |
| coverage | `make release-coverage` | the top-level cases cover at least 90 % of the RTL's lines |
| full-length | `make full-length` | every window of the long run is processed with no hit lost and a constant latency |

### 2.1 Clock closure

`scripts/pnr_report.py` reads every clock's achieved and target frequency
from the report JSON and from the last figure of the log, and fails a seed
when the two disagree, a clock is missing, a frequency line cannot be
parsed, nextpnr logged another error, or the command line holds a forbidden
option. The clocks required are core, gear left, gear right, local, eth_rx
and crossing. The edge clocks drive only DDR cells and the oscillator only
the local PLL, so nextpnr gives them no figure.

nextpnr-ecp5 reports no hold slack. Hold is therefore listed as unchecked on
every seed and is never counted as passed.

### 2.2 Clock crossings

`scripts/crossing_report.py` follows every output of a flip-flop, LUT RAM,
block RAM or I/O register through logic to every input of a register, RAM
port or clock cell (PLL, `ECLKSYNCB` and `CLKDIVF` controls, DDR resets) and
lists each sink that is reached from another clock. A block RAM whose two
ports run on different clocks is listed as a crossing inside the RAM. Each
crossing is assigned to a row of the crossing table in section 3 of the
clock and reset plan (`doc/clocks.rst`) by the row's domain pair and a
pattern of hierarchical cell names, which the script holds per row. A
crossing that no row takes, a row without a pattern and a row with no
crossing fail the report.

The routed delay of a sink is the largest arrival at it in
`detailed_net_timings`. The report names the launch clock of a net's first
arrival only, so a sink reached from its own clock and another gets the
larger of the two, which bounds the crossing from above. A row whose bound
gives a figure in ns is checked against it. The script marks each row as
bounded (data taken without a synchronizer, Gray codes and sampled phases)
or synchronized, and a bounded row without a figure fails, as does a row
whose bound states a rule other than "none" without a figure. A
synchronized row whose bound is "none" is listed with its largest delay.
The full list goes to `build/release/crossings/crossings.txt`.

The self-test spoils copies of the clock plan and of the routed delays:
two rows removed, the side-probe bound set to 0.01 ns, one routed delay of
the output buffer entries set to 40 ns, the figure taken out of the
register row, a rule without a figure given to the core reset row, and a
row added that has no net. Each copy must fail with a message or a row
verdict that the unspoilt inputs do not give. `make release-crossings` runs
it on the routed design of seed 1, and `make release-self-tests` runs the
report and the self-test on `tests/cases/crossings/routed_design.csv`, a
case design of one to three crossings per row with chosen delays, which
needs no place and route.

### 2.3 Coverage

`tb/top/coverage.py` builds the top-level bench with `--coverage-line` and
the writer of `tb/top/coverage_dump.sv`, which is bound into `tb_top` and
writes the counts from a final block, because the bench destroys its
Verilator context before `main` returns. Every case of `tb/top/run_top.py`
runs, `verilator_coverage` merges the counts, and a source line counts as
covered when any point on it was hit. Files with no procedural code
(packages, PLL wrappers, structural units) have no line point and are listed
without counting.

### 2.4 Netlist smoke test

`tb/netlist/run_netlist.py` writes the synthesized JSON out as Verilog with
Yosys and builds it in Verilator with the cell models of
`$(yosys-config --datdir)/ecp5` (`common_sim.vh`, `ccu2c_sim.vh`), the
primitive models of `tb/prims` and `tb/netlist/DP16KD.sv`. Yosys ships
`DP16KD` as a black box, so the model in the repository covers the modes
that `synth_ecp5` maps to (36-bit pseudo dual port, 9 and 18-bit true dual
port, no output register, zero initial contents) and stops the run on any
other setting. `tb/netlist/tb_netlist.sv` gives the netlist the ports of
`tb_top`, so the bench of `tb/top` drives it unchanged.

The netlist keeps `RELOCK_WAIT` at its default of 4000 crossings, which is
longer than the first orbit of the RTL cases, so the smoke case
`tests/cases/tb_netlist_smoke` is written by
`tb/netlist/make_netlist_case.py` from the `tb_smoke` definition with the
clock starting 4000 crossings before the second orbit boundary and 60
windows of traffic. It must be regenerated whenever the model changes. The
wrapper has no internal probes, so parse, const, trigger, readout, latency
and run must pass and lock, delivery and the counters are not judged.

### 2.5 Full-length run

`scripts/full_length.py` writes a case of 100 orbits (44,800 windows,
crossings 584 to 365,568) at ten times the mean occupancy with the model
and generator, builds the bench with `run_top.build` and runs it with no
pre-roll, because the case holds its own bring-up. It reports windows,
windows processed and matching, hits in, front-end drops, words compared,
and the latency range. It fails on any trigger or readout record that does
not match, a latency outside the bench's limits or moving by more than
10 ps on a lane, a wrong word at a core read, a front-end drop or a run that
does not finish.

The bench compares every word the core reads with the stimulus but does not
count hits, so hits seen are given equal to hits in only when that
comparison and the lock record are clean over the whole run. 100 orbits are
about 9 ms of beam. Section 3.4 of the specification expects a front-end
drop once in about 33,000 orbits, so the run is a long steady-state run at
the stated occupancy, not a run of the length at which the front end starts
to lose hits.

## 3. Runs made

The parts were run one by one on what existed, not as one release, because
the design was being changed and its head did not build in Verilator at the
time. The table below lists the runs.

| Part | Input | Result |
|---|---|---|
| self-tests | spoilt inputs written by each script | clock closure 9, coverage 5, full-length 7, netlist 7 and crossings 4 passed, none failed |
| pnr | netlist of an earlier state of the integrated design, seed 1 only | 32 min, figures equal to the run without the detailed report |
| pnr-report | that run | FAIL, gear left 129.57 and gear right 134.68 MHz against 140.02 MHz, seeds 2 to 4 not run |
| crossings | that run | FAIL, 50 sinks in no row, every bounded row within its bound |
| bitstream | that run | `ecppack` wrote 2,138,663 bytes |
| coverage | working tree at 9a585cf | FAIL, 76.8 % (1,198 of 1,559 lines) |
| netlist-smoke | the earlier netlist, case written from the model of the same state | FAIL, see section 3.3 |
| full-length | 9a585cf, 2 and 100 orbits | FAIL, see section 3.4 |

The release recipes were run through make with these inputs (pnr-report,
crossings, bitstream, self-tests), `release-pnr` with a stand-in for
nextpnr-ecp5 that only writes its outputs, and the whole target as a dry
run (`make -n release`), which ends with `11 passed, 0 failed` because no
part executes. The four-state run, synthesis, and the place and route of
seeds 2 to 4 were not run for this record.

### 3.1 Clock crossings

The table below is the crossing report of the earlier routed design against
the current clock plan.

```
 Line  Crossing               Signals                          Sinks  Routed max     Bound  Verdict
   63  crossing to local      presence count                       4     0.97 ns   8.00 ns  PASS
   80  clocks to local        meter counts of the crossing, co    16     1.34 ns   8.00 ns  PASS
   82  gear right to left     cycle toggle (side probe)            2     0.96 ns   3.57 ns  PASS
   85  gear right to left     window mark and window number (c    10     1.17 ns   7.14 ns  PASS
   89  gear right to core     window toggle and window number     11     4.49 ns  25.00 ns  PASS
   91  gear to core           elastic buffer entries             600     8.62 ns  10.70 ns  PASS
   97  eth_rx to local        received frames                     14     1.14 ns   8.00 ns  PASS
  106  core to local          readout count steps, maxima ackn    26     7.30 ns  25.00 ns  PASS
FAIL  50 crossing sinks match no table row:
```

The other 14 rows have no figure in their bound and are listed with their
largest delay (up to 6.81 ns, local to edge cells). The crossings that no
row takes are given below.

| Launch to capture | Sinks | Source |
|---|---|---|
| local to core | 3 | core infrastructure reset (`clocks.core_infra_reset_sync`, `core_counter.reset`) |
| local to core | 11 | spy trigger settings (`control.bank.spy_trigger`, `spy_before`) |
| local to eth_rx | 11 | receive FIFO read pointer (`receive_fifo.read_pointer_sync`) |
| gear left and right to core | 25 | elastic buffer ready flags (`buffer.ready_sync`) |

The elastic buffer figure of 8.62 ns is the largest arrival at the read
registers, which the core-side read address also reaches, so it bounds the
entry path rather than measuring it. Against the crossing table of 9a585cf
the same run found no net for the row "core to local, registers, spy
buffer" and 354 sinks in no row, because that table did not yet list the
register ports.

### 3.2 Coverage

The six top-level cases ran with `--option=--preroll --option=0`, because
the cases now hold their own bring-up and the bench's default pre-roll of
3000 crossings fails their parse check. Every case ran to its verdict, and
each failed its trigger, readout, latency, lock, delivery and counter
checks. The files below 60 % are listed below.

| File | Lines hit | Lines | Cover |
|---|---|---|---|
| `rtl/control/flash_control.sv` | 8 | 41 | 19.5 % |
| `rtl/control/udp_rx.sv` | 18 | 75 | 24.0 % |
| `rtl/hough/hough_vote_map.sv` | 7 | 25 | 28.0 % |
| `rtl/control/register_bank.sv` | 54 | 157 | 34.4 % |
| `rtl/control/udp_tx.sv` | 22 | 48 | 45.8 % |
| `rtl/control/register_port_master.sv` | 7 | 15 | 46.7 % |
| `rtl/control/spy_buffer.sv` | 14 | 24 | 58.3 % |

The bench drives no register access and the fit engines were not in the
design, so no vote reached the Hough unit.

### 3.3 Netlist smoke test

The netlist of the earlier state (76,302 cells) was written out and built in
13 to 19 min, and the smoke case ran 8,064 crossings in 73 s. The RTL of the same
state ran the same case in the bench of `tb/top`.

| Check | Netlist | RTL |
|---|---|---|
| trigger | 495 matched, 58 mismatched, 449 without frame | 493 matched, 60 mismatched, 449 without frame |
| readout | 546 matched, 4 mismatched, 452 without frame | 544 matched, 6 mismatched, 452 without frame |
| latency | 939.286 to 939.786 ns, FAIL | 939.286 to 939.786 ns, FAIL |

The RTL sends a trigger and a readout frame on lane 0 in passes 415 and 547,
before the count loads, where the netlist and the model send none. The cause
was not examined. That state formed no candidate, so trigger frames with
candidates cannot match.

### 3.4 Full-length run

The target's run of 100 orbits was made on 9a585cf with the bench built for
a 2-orbit trial. Writing the case took 505 s and the bench 651 s on one
core, after a bench build of 24 min (1,424 s) on four.

```
case: 100 orbits at 10 times occupancy, crossings 584 to 365568, 4306040 hits, written in 505 s
      windows                      45617
      windows processed            45167
      windows matching the model   14238
      readout events matching      42297 of 45617
      latency frames               537552
      latency                      939.286 to 939.786 ns
      hits in                      4306040
      front-end drops              0
      words compared               8601408
      words wrong                  12289
      hits seen                    not established
FAIL  full-length run  trigger: 30929 mismatched, 450 without frame, 0 not reached of 45617; readout: 3320 of 45617 records differ; latency FAIL; lock FAIL; delivery FAIL
```

The lanes delivered from window 1024 while the model expects window 897, so
every lane lost the rest of the first orbit, and the first wrong word is
read in crossing 7176. The 2-orbit run of the same seed had 12,180 wrong
words, so most of the 12,289 lie in that first orbit, which the log does not
split further. The 450 windows without a frame are the passes before the
count load. The latency check failed because trigger lane 0 carried a frame
in 44,797 of the 45,247 slots where the model sends one. No lane's latency
moved by more than 10 ps over the 100 orbits, and the range of 939.286 to
939.786 ns is the spread between lanes. The state of 9a585cf formed no
candidate, so most trigger frames differ from the model.

### 3.5 Crossing rows without a figure

The crossing report gave a row whose bound held no figure in ns the verdict
"listed, no figure to check", which passed. The three rows of the clock
plan that carry data without a synchronizer (output buffer entries,
register requests and acknowledges, spy buffer rows) had no figure, so a
routed delay of any size passed on them, and the self-test spoilt only the
side-probe bound. The register row also named only "local to core" as its
crossing, which the script's pattern for that row did not match, so the
report would have failed on it with "has no cell pattern".

Each of the three rows now has a bound derived in section 3 of the clock
plan (13.0, 19.2 and 5.0 ns), the spy status bits are a synchronized row of
their own, and the script fails a bounded row without a figure. The case
design `tests/cases/crossings/routed_design.csv` was run with one output
buffer delay raised to 40 ns. The "before" line comes from the verdict rule
and clock plan of 1148966 applied to that case through the current case
reader.

| Case | Row verdict |
|---|---|
| before, output buffer at 40.00 ns | `listed, no figure to check` |
| after, output buffer at 40.00 ns | `FAIL, over the bound` (13.00 ns) |
| after, unspoilt case | `PASS  28 crossing sinks in 23 table rows` |

`make release-self-tests` then passed: clock closure 9 of 9, crossing
report on the case design PASS, crossing self-test 7 of 7. The same seven
spoilt inputs against the old verdict rule and clock plan gave 4 passed and
3 failed (the 40 ns delay, the register row without its figure and the core
reset rule without a figure showed nothing new). `make release-crossings`
was run and failed at once, because no routed design of the current netlist
exists (`No such file or directory: 'build/release/seed1/tsf_top_routed.json'`),
so the new bounds have not been met or missed by a routed design yet.

## 4. Not checked

Hold is not checked on any seed. The timing budgets of the external
interfaces are not part of the target. Pins and I/O standards are checked
only through nextpnr, which refuses an unconstrained port without
`--lpf-allow-unconstrained`, and through `make pins-check` in CI.
