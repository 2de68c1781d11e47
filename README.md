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

The whole trigger function is built at full width and connected in
`tsf_top`: 25 lane receivers, every hit-window wire, a segment finder on every
middle-layer cell, the fit unit with one tuple-fit engine per superlayer, the
32 by 128 Hough plane with both buffers, the streaming merge and sort, eight
trigger and four readout lanes, and the control unit. In all ten top-level
cases, which drive the register bus over RGMII and include a core reset,
domain resets, clock losses, passes of 15 to 17 peaks, accepts in the first
crossings after a count load and a written `RELOCK_WAIT`, every trigger and
readout word and every register reply matches the model, no hit is lost and
the latency is constant (`run_top.py` on b5be267, `runs/tb-top`).

It is not a releasable image. The design is far larger than the LFE5U-85F
(141 % of its logic cells after packing), the fit engines and the Hough unit
miss 107 MHz out of context, and the tuple fit that an engine can hold misses the efficiency
target. The known-issues list below gives each miss with its figure and cause.

### Targets of the specification

| Target | Figure | Run and commit | State |
|---|---|---|---|
| Efficiency with any one superlayer dead, ten times occupancy, at least 95 % | 90.85 % to 92.20 % (worst SL1), 99.10 % with none dead | `runs/physics` section 7, model at 6bd1ee4 | **missed** (known issue 1) |
| Fakes under 10 % of found tracks | 0.45 % to 4.06 % | `runs/physics` section 7, 6bd1ee4 | met in the model |
| Misses on a printed list | 188 to 239 misses per dead superlayer with parameters and cause | `runs/physics`, 6bd1ee4 | met |
| Front end loses no hit at ten times occupancy | 0 drops in 1,666,082 hits, largest wait 14 crossings | `runs/physics`, 6bd1ee4 | met for runs well under 10,000 orbits |
| Every edge track reported by exactly one board | 2,629 once, 11 twice, 24 by neither of 2,664 | `runs/physics`, 6bd1ee4 | open (known issue 4) |
| Identical snapshots on neighbouring boards | 0 of 4,317,300 duplicated-wire times differ | `runs/physics`, 6bd1ee4 | met |
| RTL matches the model word for word | 10 of 10 top-level cases pass, through lane errors, clock losses, a core reset, domain resets, full peak streams and register writes | `runs/tb-top`, b5be267 | met in the bench cases (known issue 7) |
| Fixed latency under 1 us | `OUTPUT_LATENCY` = 36 crossings; 937.5 to 939.8 ns measured at the pins in the top-level bench, at most 977 ns for a lane leading by 17 bits (1.2 crossings) | `runs/tb-top`, b5be267, specification section 10.1 | met in simulation |
| Register transport model-checked | session rule and request engine pass; sequence-only rule fails as expected | `runs/murphi`, 16a0ea5 | met |
| Pin plan checked against the device database | 108 I/O, 38 LVDS pairs, every port at its pin in nextpnr | `doc/pinout.rst` section 8, f2d39ae | met |
| Every clock met on the device | not placed, the design packs to 141 % of the logic cells; the last place and route that fitted (4ce087f, without the fit) met every clock but the right gear clock, 127.2 MHz against 140 MHz on seed 2 | `make check` on 30c262f, `runs/top-pack` | **open** (known issues 2 and 3) |

### Units out of context

Each unit was placed and routed alone with nextpnr-ecp5 (`--out-of-context`,
`--placer static`, LFE5U-85F, CABGA554, grade 8) against a third above its
clock. LUT4 equivalents count a CCU2C carry cell as two LUT4.

| Unit | LUT4 equivalents (estimate) | Fmax (target) | Run and commit |
|---|---|---|---|
| Lane receiver with elastic buffer and lock flags | 262 (150) | 251 to 282 MHz gear, 302 to 390 MHz core (187, 107) | `runs/ooc-link` section 6, f9b8cb0 |
| Hit windows, finders and selection | 24,074 (20,000) | 112.5 to 118.7 MHz (107) | `runs/ooc-hitwindow`, run 10, 7af734a |
| Fit unit without engines | 4,408 positions, 10 DP16KD | 119.5 to 121.0 MHz (107) | `runs/ooc-fitunit`, 6cc730d |
| Fit engine, one of five, `LATENCY = 7` | 3,823 to 3,876, 4 or 5 MULT18X18D, 2 DP16KD (900 per engine) | 78.5 and 81.3 MHz for SL 4, 61.0 to 62.3 MHz for SL 0 to 3 on seed 1 (107) | `runs/ooc-fit` section 7, build 13, e300c0a |
| Hough vote banks and peak finder | 31,948, 66 DP16KD (9,500) | 69.4 to 75.7 MHz (107) | `runs/ooc-hough`, run 12, 827d951 |
| Merge, sort and trigger frame | 6,241 positions (3,000) | 113.1 MHz on two seeds (107) | `runs/ooc-merge`, e17fe20 |
| Readout | about 5,100 (2,500) | 121.3 and 122.8 MHz on two of four seeds (107) | `runs/ooc-readout` |
| Control | 5,684 (4,500) | 150 to 163 MHz local (167) | `runs/ooc-control`, e15f1e6 |

### Checks in CI

`make check` runs every check below. A failing check fails CI unless it is
listed in `tests/known_misses.txt` with its reason.

| Check | What it runs |
|---|---|
| pins | pin table against the Trellis database, generated files current |
| model | pytest of the model, generator, protocol reference and pin check; missed physics targets are strict expected failures |
| lint | Verilator `-Wall` and `read_slang` of the whole design, with waivers that name each open pin by file, and a project module with an open output (`tests/cases/lint`) that must fail |
| sync | every synchronizer input traced in the `read_slang` netlist to a flip-flop, pin or device primitive with no logic between (`scripts/sync_check.py`, with a self-test) |
| link, clocking, hit-window, fit, hough, merge, readout, control | unit testbenches against the model, each with a self-test that makes every check fail once |
| top-self-test, four-state, top-cases | top-level testbench self-test, Icarus four-state run, top-level cases against the model |
| synth, pack | `synth_ecp5` of `tsf_top`; nextpnr-ecp5 `--pack-only` with the LPF for the LFE5U-85F, which fails when a cell type exceeds the device (`scripts/pack_check.py`, with a self-test). Placement, routing and the bitstream are `make pack` and `make release`, outside CI |
| release-checks | self-tests of the release reports: clock closure (`scripts/pnr_report.py`) and the crossing report on the routed test design of `tests/cases/crossings`, where a delay over a row's bound or a bounded row without a figure must fail |
| faults | planted faults of `faults/faults.csv`, each of which must be caught by a check that passes without it (F02 is shown equivalent, `faults/equivalent.csv`) |

The last full run, `make check` in a fresh clone of 30c262f on the
development machine with `CI=true`, took 17.7 min and gave the lines below.

```
PASS  pins           0 s
PASS  model          201 s
PASS  lint           147 s
PASS  sync           103 s
PASS  link           107 s
PASS  clocking       98 s
PASS  hit-window     149 s
PASS  fit            218 s
PASS  hough          69 s
PASS  merge          75 s
PASS  readout        78 s
PASS  control        20 s
PASS  top-self-test  221 s
PASS  four-state     75 s
PASS  top-cases      34 s
PASS  synth          1047 s
FAIL  pack           exit 2 after 12 s  (known miss: ...)
PASS  release-checks 1 s
PASS  faults         907 s
18 passed, 1 failed
```

## Known issues

Each entry gives what is missed or not built and its reason. Checks that fail
for these reasons are listed in `tests/known_misses.txt`, and the faults found
by the review of the reworked trigger path are rows R3-1 to R3-9 of
`doc/design_review.rst`.

1. The efficiency target is missed. Three fits were tried
   (`runs/ooc-fit`): the exhaustive integer search meets it (96.28 % to
   96.94 % with a superlayer dead) but costs about 4.4 million LUTs per
   engine; reduced searches that an engine could hold found 84.6 % to 86.1 %;
   the tuple fit now in the model and the RTL (two strip tuples from a ROM on
   the hit pattern, collision time in closed form) finds 90.85 % to 92.20 %
   (`runs/physics` section 7, 6bd1ee4). Most misses are segments the tuple
   fit does not fit: a noise cell in the hourglass moves noise tuples ahead
   of the track's tuple in the ROM order (R3-3). A vote over every
   three-layer check of two to four tuples keeps about 98.4 % of segments,
   at about 2,500 LUTs per tuple evaluation by estimate; it is not built.
2. The design does not fit the device. `make check` on 30c262f synthesizes
   it in 17 min to 84,036 LUT4, 7,964 CCU2C, 1,783 LUT RAMs, 52,360
   flip-flops, 111 DP16KD and 24 MULT18X18D, and nextpnr packs it into
   118,218 logic cells (TRELLIS_COMB) against the device's 83,640 (141 %),
   so it is not placed (`pack`). Split by unit
   (`runs/top-pack` section 7.2, synthesis without flattening), the Hough
   unit takes 37,100 LUT4 equivalents against an estimate of 9,500 (its 64
   vote banks alone about 16,000 out of context), the fit unit with its five
   engines 30,200 against 9,000 (engines of 5,262 each then, 3,876 since
   e300c0a), and the hit windows with finders and selection 20,600 against
   20,000. Cheaper bank rules and centroids formed only for picked peaks are
   worked out and not built (`runs/ooc-hough` section 8.6).
3. Timing: the Hough unit reaches 69.4 to 75.7 MHz out of context, the
   engine of superlayer 4 78.5 and 81.3 MHz and those of superlayers 0 to 3
   61.0 to 62.3 MHz (seed 1), against 107 MHz, so all of them miss even the
   80 MHz core clock on some seed. The engines of superlayers 0 to 3 have two
   multipliers in series in their last cycle, which only an eighth stage
   could split. The worst Hough path runs from a shared vote-map register through
   the bank's queue and forwarding into the block RAM read clear; the worst
   engine path from the second differences through the checks, the lookups
   of the X limit and the mask priority (3.7 ns of logic, 8.6 to 9.0 ns of
   routing). The last full place and route that fitted (4ce087f,
   without the fit) met every clock but the right gear clock (127.2 MHz on
   seed 2); its worst path is fixed in 7d4a62a but not rerun, and seed 1
   hung in strict legalisation with the side regions (`runs/top-pack`).
4. Neighbouring boards do not report every edge track exactly once: 11
   twice and 24 by neither of 2,664 (`runs/physics`). An edge track shares a
   bank queue with the other board's tracks (R3-5), and a four-entry bank
   queue loses a whole track in some two-track passes (R3-2; an eight-entry
   queue is the proposed fix). The model test stays in as a strict expected
   failure.
5. One listed cell per bank (section 7.5) drops list entries at ten times
   occupancy (522 in the short physics run); the test stays in as a strict
   expected failure.
6. The streaming merge compares a previous track only with peaks whose
   index sum is below 16, so a repeat can be reported again in busy passes
   (R3-6). The engine start cap of ten per superlayer treats the two edges
   of a sector differently (R3-4). A reset in `W0 + 3` drops the offers of
   that cycle while the pass keeps its slots (R3-7).
7. An access in the first cycle after a reset ends is made at the top
   level only after the eth_rx reset. After a `RESET_HOLD` release the next
   request executes one frame (36 crossings) later, and no case makes an
   access just after a clock-loss recovery, whose end the bench cannot know
   in advance, so those first-cycle accesses are covered only by the
   control-unit bench's `race` cases. A core reset that begins after a
   pass's status block is formed lets that frame out as valid, where the
   model's validity rule counts the pass invalid (specification section
   8.5); no case covers this. The coverage and netlist benches make no
   register request.
8. `read_slang` evaluated a constant function to zero when it held the
   comparison `low % (2*step) - step >= -limit` inline, and the first build
   of the reworked engine synthesized to 56 flip-flops. Naming the difference
   first avoids it. The engine bench also runs on a Yosys netlist
   (`engine_check.py --netlist`), but other units are checked on the
   synthesized netlist only by the netlist smoke test of the release.
9. The efficiency target is also missed in a crowded chamber where tracks
   make 70 % of the hits (87.2 % with superlayer 0 dead).
10. The front-end queue loses about one hit in 33,000 orbits per board at
    ten times occupancy, so "no hit lost" holds only for runs well under
    10,000 orbits.
11. The receiver's lock during the first 56 windows of a training interval
    depends on the analog delay taps, so the model cannot follow it word for
    word there. Test stimulus keeps training lanes free of errors in those
    windows, and the case writer refuses stimulus that does not.
12. The register transport's safety after a board reset relies on an
    assumed packet lifetime of 0.5 s, and the host's session numbers are
    assumed never to repeat. The flash refusal list does not protect the
    golden image from every program or erase opcode.
13. The trigger rules for the derandomizer and the Level-1 latency of 160
    crossings are assumptions, not agreed figures.
14. The peak word has a 5-bit row and the candidate word an 8-bit curvature
    clamped at 255, so the later release with 35 rows changes the word sent
    to the global trigger (R3-9).
15. Of the release runs (`make release`, `runs/release`), none passes on
    the full design. Place and route on four seeds, the crossing report,
    the bitstream and the timing budgets of the external interfaces need a
    design that fits. Line coverage of the six top-level cases is 84.3 %
    against 90 % (run of 6330625), lowest in the fit engine (32.8 %, whose
    constant functions count as lines), the flash control (19.5 %), the
    spy buffer (58.3 %) and the register bank (64.6 %). The netlist smoke test elaborates the netlist since the project's `MULT18X18D` model (`tb/netlist/MULT18X18D.sv`, checked against integer products and seen failing on a changed result), but its build fails because the C++ harness reads the `bad_address` and `command_counts` probes, which the netlist wrapper `tb/netlist/tb_netlist.sv` does not have. The
    full-length run was not made. nextpnr-ecp5 does not report hold slack,
    so hold is unchecked.
16. The planted fault F04 is caught only by the time-out of its bench, which
    costs ten minutes of every `faults` run, so the check takes 12.5 min
    and CI about 18 min of its 20-minute aim on a 15-core machine.
17. The peak stream of a pass with 16 peaks makes its last merge decision
    in `C0 + 63`, the last cycle of the merge unit's load window, so no
    cycle is left in the chain from the elastic buffers to the merge. The
    one-stage segment split that gave that cycle (827d951) routes at
    9.69 ns alone, 0.34 ns short of 107 MHz, and the Hough unit reached
    69.4 to 75.7 MHz on seeds 1 to 3 against 73.4 to 78.6 MHz before
    (`runs/ooc-hough` run 12). The merge unit's `stream_error` reaches no
    register, so a late stream shows only as invalid frames.
18. The synchronizer input check (`sync`) finds logic in front of a
    synchronizer but cannot tell whether a registered bus changes one bit at
    a time. Reset synchronizers may take an OR of sources or an inversion
    (clock and reset plan, section 4), which the check accepts by rule.
19. The crossing bounds of the output buffer entries (13.0 ns), register
    requests (19.2 ns), spy rows and flags (9.5 ns), `SPY_CONTROL` (22.0 ns)
    and the elastic buffer closure (7.14 ns) have been checked only on the
    hand-written routed test design of `tests/cases/crossings`, because the
    full design has not been routed. Each subtracts an assumed 2.5 ns of
    clock network skew. The release run before these mends found 50 crossing
    sinks that no row of the crossing table names (spy trigger settings, the
    receive FIFO read pointer, the core infrastructure reset and the elastic
    buffer ready flags); they have not been listed since.
20. The lock flags of the elastic buffers cost 42 LUT4 and 22 flip-flops per
    receiver (262 LUT4, `runs/ooc-link` section 6), about 1,050 LUT4 over
    the 25 receivers.
21. The top-level cases of the register bus keep margins that were chosen,
    not derived: a readout counter is read at least 64 crossings after an
    `L1A`, and a clock returns at least 367 crossings away from a BC0
    boundary because the model does not follow the one-crossing
    uncertainty of the count load. A `RELOCK_WAIT` write between a clock
    stop and its load is refused by the case writer, so its timing is not
    tested. `tb_peak_overflow` runs at twelve times occupancy and its front
    end drops 39 of the burst hits, which the model follows. The bench's
    readers of `READ` and `WRITE` events and of reply data have no
    self-test variant of their own, while the Python readers' tests reject
    malformed records.
22. The readout maxima bench (`tb/readout/tb_maxima.sv`) drives a stand-in
    of the readout unit, not the unit itself. A missing reset of the
    handshake's core half fails about 15 % of its random start states, so
    its 24 seeds catch it with about 98 % probability. A write to
    `DERAND_MAX_EVENTS` or `DERAND_MAX_ROWS` is expected to restart the
    maxima, which interface section 4.9 does not say.
23. Found by reading and not reachable today: a local reset returns the spy
    buffer's arm toggle to 0, which after an odd number of arms would start
    a capture, and the `RESET_HOLD` requests cross from the local reset
    domain into the reset controller's without a synchronizer. Both are
    safe only because the local domain is reset solely by a loss of lock of
    the local PLL, which also resets the controller and the core. A local
    reset restarts the readout counters, and an accept in that core cycle
    is not counted.
