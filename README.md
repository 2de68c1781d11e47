# belvedere-tsf

Level-1 track segment finder image for the drift-chamber trigger sector board:
one LFE5U-85F (speed grade 8, CABGA554) per 15 degree phi sector, 24 LVDS input
lanes at 560 Mb/s, an 80 MHz core that starts a Hough pass every eight
crossings, a fixed latency under 1 us, eight trigger and four readout lanes,
and a register bus over gigabit Ethernet.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, pin and bank plan, clock and reset plan, design review |
| `pins/` | pin table, the single source of the LPF and the pinout document |
| `constraints/` | generated LPF |
| `model/` | bit-exact Python model, track generator and their tests |
| `rtl/` | SystemVerilog design |
| `tb/` | testbenches and simulation models of the ECP5 primitives |
| `formal/` | Murphi models of the register transport |
| `flow/` | synthesis, place and route and check make fragments |
| `scripts/` | generators, checks and run scripts |
| `runs/` | records of runs that decided something |
| `tests/cases/` | test inputs written by the project |

## Test command

`.ci/run` installs what it needs and calls

    make check

which runs every check with a time limit and ends with `N passed, N failed`.
`make model` runs the Murphi model check outside CI.

## Release runs

The full-size runs are one target, run outside CI from a clean checkout:

    make release

It synthesizes once, places and routes on the committed seed 1 and on seeds
2 to 4, and runs the clock closure and crossing reports, the bitstream of
seed 1, the netlist smoke test, the four-state run, line coverage and the
full-length run. Every part runs even when another fails, and the target
ends with `N passed, N failed`. Results are written to `build/release`, and
`runs/release/README.md` describes the parts and records what was run.

## Status

The full design is not complete. The fit engines (unit 4) are not built, so
the Hough vote bus has no source in the top level, no candidate is formed in
the RTL, and the top-level cases fail on every trigger frame. Everything else
of the main path, the readout and the control unit is built, unit-tested
against the model, and connected in `tsf_top`.

### Targets of the specification

| Target | Figure | Run and commit | State |
|---|---|---|---|
| Efficiency with any one superlayer dead, ten times occupancy, at least 95 % | 96.28 % to 96.94 % (worst SL2), 99.55 % with none dead | `runs/physics`, model at 1f783bf, recorded in 9b02d42 | met in the model |
| Fakes under 10 % of found tracks | 0.51 % to 4.36 % | `runs/physics`, 1f783bf | met in the model |
| Misses on a printed list | 94 misses with parameters and cause (SL2 dead) | `runs/physics`, 1f783bf | met |
| Front end loses no hit at ten times occupancy | 0 drops in 2,498,992 hits; 2.46e-9 of hits wait over 15 crossings | `runs/physics`, section 3.4 (`scripts/queue_figures.py`) | met for runs well under 10,000 orbits |
| Every edge track reported by exactly one board | 3,925 once, 30 twice, 43 by neither of 3,998 | `runs/physics`, 1f783bf | open (known-issues item 3) |
| Identical snapshots on neighbouring boards | 0 of 6,477,300 duplicated-wire times differ | `runs/physics`, 1f783bf | met |
| Register transport model-checked | session rule and request engine pass; sequence-only rule fails as expected | `runs/murphi`, 16a0ea5 | met |
| Pin plan checked against the device database | 108 I/O, 38 LVDS pairs, every port at its pin in nextpnr | `doc/pinout.rst` section 8, f2d39ae | met |
| Fixed latency under 1 us | `OUTPUT_LATENCY` = 36 crossings (900 ns) plus 34 to 46 ns of I/O, by design | specification section 10 | not yet measured in the RTL |
| Every clock met on the device | receivers, clocking and transmitters only: right gear 155.8, left gear 167.9, core 163.2, local 139.4 MHz (seed 1) | `runs/top-pack`, 01d6ac1 | open for the full design |

### Units out of context

Each unit was placed and routed alone with nextpnr-ecp5 (`--out-of-context`,
LFE5U-85F, CABGA554, grade 8) against a third above its clock.

| Unit | LUT4 | Fmax (target) | Run and commit |
|---|---|---|---|
| Lane receiver with elastic buffer | 212, 252 with its share of the side schedule | 229 to 238 MHz gear (187) | `runs/ooc-link`, 01d6ac1 |
| Hit windows, finders and selection | 24,074 | 112.5 to 118.7 MHz on three seeds (107) | `runs/ooc-hitwindow`, run 10, 7af734a |
| Hough vote banks and peak finder | 52,061 plus 5,997 PFUMX (run 7) | 93.5 to 99.6 MHz (107) | `runs/ooc-hough`, run 7 |
| Merge, sort and trigger frame | 5,192 | 125.6 to 129.8 MHz (107) | `runs/ooc-merge`, 773cf08 |
| Readout | about 5,100 | 121.3 and 122.8 MHz on two of four seeds (107) | `runs/ooc-readout` |
| Control | 5,684 | 150 to 163 MHz local (167) | `runs/ooc-control`, e15f1e6 |
| Fit engines | not built | | |

### Checks in CI

`make check` runs every check below. A failing check fails CI unless it is
listed in `tests/known_misses.txt` with its reason.

| Check | What it runs |
|---|---|
| pins | pin table against the Trellis database, generated files current |
| model | pytest of the model, generator, protocol reference and pin check |
| lint | Verilator `-Wall` and `read_slang` of the whole design |
| link, clocking, hit-window, fit, hough, merge, readout, control | unit testbenches against the model, each with a self-test that makes every check fail once |
| top-self-test, four-state, top-cases | top-level testbench self-test, Icarus four-state run, top-level cases against the model |
| synth, pack | `synth_ecp5` of `tsf_top`, nextpnr-ecp5 and ecppack for the LFE5U-85F |
| faults | planted faults of `faults/faults.csv`, each of which must be caught |

## Known issues
Each entry gives what is missed or not built and its reason. Checks that fail
for these reasons are listed in `tests/known_misses.txt`.

1. The fit engines (unit 4) are not built. The model's fit is an integer
   search over 12 collision times, 16 layer masks and every cell and
   left-right choice per layer. It meets the physics targets, but its logic
   cost is far above the budget: one collision time of the five-layer mask
   synthesizes to 108,464 LUTs, a reduced two-tuple search keeps the targets
   only at 70,000 LUTs or more, and the largest form that a 900-LUT engine
   could hold finds 84.6 % to 86.1 % with a superlayer dead (`runs/ooc-fit`,
   43218a2 and 390a273). The fit must be redesigned together with the
   finder and the acceptance before engines can be built, or unit 4 given far
   more logic than its estimate. The edge-first vote order also needs every
   fit of a pass before voting starts, which the latency budget of section 10
   does not allow for. The `fit` check fails because the
   bench does not exist.
2. Without the fit the RTL forms no candidate, so the top-level cases fail on
   every trigger frame, and the readout differs wherever an event carries
   candidates (`top-cases`).
3. Neighbouring boards do not report every edge track exactly once. Full vote
   queues drop different votes on the two boards, and 30 of 3,998 edge tracks
   were reported by both in the physics run (6 with a 16-deep queue, which is
   not adopted). The model test stays in as a strict expected failure.
4. The fixed latency under 1 us is not met by the RTL schedule as built. The
   Hough unit closes its peak stream 53 to 63 core cycles after its vote
   window starts and the merge unit needs 37 cycles from there to a complete
   frame, so a frame is complete about 58 crossings after its window ends,
   against `FRAME_WRITE` = 32 and a limit of 40. The top level currently takes
   each pass four windows late. The budget of section 10 must be redone,
   with shorter peak and merge pipelines.
5. The efficiency target is missed in a crowded chamber where tracks make 70 %
   of the hits (91.8 % with superlayer 0 dead). The generator's assumption of
   90 % noise hits is stated in section 13.
6. The front-end queue loses about one hit in 33,000 orbits per board at ten
   times occupancy, so "no hit lost" holds only for runs well under 10,000
   orbits.
7. Several units exceed their LUT estimates: lane receiver 252 against about
   150, hit windows with finders 24,074 against about 20,000, merge 5,192
   against 3,000, control 5,684 against 4,500. The control unit's local clock
   reached 150 to 163 MHz out of context against 167 MHz.
8. The receiver's lock during the first 56 windows of a training interval
   depends on the analog delay taps, so the model cannot follow it word for
   word there. Test stimulus keeps training lanes free of errors in those
   windows, and the case writer refuses stimulus that does not.
9. Planted fault F02 (a word-valid flag stuck high while a receiver joins its
   frame) is not caught by the link bench (`faults`).
10. The register transport's safety after a board reset relies on an assumed
    packet lifetime of 0.5 s, and the host's session numbers are assumed never
    to repeat. The flash refusal list does not protect the golden image from
    every program or erase opcode.
11. The trigger rules for the derandomizer and the Level-1 latency of 160
    crossings are assumptions, not agreed figures.
12. Not run yet: the full-size place and route of the whole design on four
    seeds, the crossing report from the routed design, the timing budgets of
    the external interfaces, the full-length Verilator run, coverage, and the
    netlist smoke test. The release target that runs them does not exist.
13. The lint of the whole design still shows ten unused-bit warnings in the
    Hough unit (`lint`). The fit constants of the generated table package are
    waived until the fit engines use them.
14. The integrated top level does not build in Icarus, because the merge and
    control RTL use struct assignment patterns that Icarus does not parse, so
    the four-state run of the top level fails (`four-state`). The readout
    unit's own four-state run passes.
15. The integrated design had not completed a place and route when this was
    committed, so the `pack` check is not shown to pass (`runs/top-pack`
    holds the last completed run, of the receivers, clocking and
    transmitters).
16. The top-level bench's self-test was not shown to pass on the integrated
    top level: its Verilator build exceeded the bench's time limit on a
    loaded machine (`top-self-test`). The limit is now 1,800 s. It passed on
    the top level with receivers, clocking and transmitters only.
17. The units do not fit the device together. The Hough unit alone takes
    about 52,000 LUT4 out of context against an estimate of 9,500 (its lists,
    peak search and centroid are held in flip-flops and logic for every row),
    and with the hit windows (24,074) and the other units the sum exceeds the
    83,640 LUT4 of the LFE5U-85F. The Hough unit also reached only 93.5 to
    99.6 MHz against 107 MHz (run 7). Its list and peak organisation must be
    reworked before the full design can be placed.
18. The peak word of section 7.7 has a 5-bit row and an 8-bit curvature
    field, so the later release with 35 rows does not fit it. Section 7
    gives no peak stream timing, and the Hough unit ends its stream 44 to
    about 60 cycles after its vote window, which is part of item 4.
19. The selection of the RTL offers at most two segments per cycle within a
    hold budget of 12 minus the row count per pass (6, 6, 4, 4 and 3 for
    superlayers 0 to 4), and counts the rest as dropped. That rule is in the
    hit-window bench's reference (`tb/trigger/reference.py`) but not yet in
    section 6.2 or the model's pass chain, so the model and the RTL can
    differ in a pass with many kept segments.
