# First place and route of the full top level

## 1. Design under test

`tsf_top` with the clocking and reset block, all 25 lane receivers, the 12
lane transmitters and the spy register path, as listed in `rtl/files.f`. The
trigger units behind the core and the control unit are not connected yet.
The run is `make synth` and `make pack` (seed 1), from the repository root.

## 2. Cause and fix

Without side regions nextpnr failed the right gear clock on seeds 1 to 4
(122.8 to 132.2 MHz against 140 MHz). The count distribution registers and
the retrain logic of the fast-command receiver were placed near column 30,
and their paths to the right-side lanes took 6 to 7 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source clocks.count_step_right_TRELLIS_FF_Q.Q
Info:    routing  3.18  3.58 Net count_step_right (32,45) -> (91,53)
Info:    routing  2.77  6.52 Net clocks.count_step_right_LUT4_C_Z[3] (91,53) -> (27,53)
ERROR: Max frequency for clock      '$glbnet$gear_clock_right': 122.80 MHz (FAIL at 140.02 MHz)
```

Three changes followed. The command receiver got its own copy of the right
infrastructure reset, whose single synchronizer had fed its I/O register
across the device (6.7 ns). The count reaches the lanes of each side through
one register stage. The retrain request passes two registers on the right
and a two-flop synchronizer to the left. These alone left the right gear
clock at 126 to 139 MHz, so `flow/floorplan.py` now keeps each side's lane
logic within 30 columns of its edge. Constraining every cell of a lane made
placement fail on a carry chain that joins lane logic with the core-side
buffer read (`Unable to find legal placement for cell
'lane_receiver[10].receiver.buffer.entries.0.3_DO_...'`). Constraining
flip-flops only reached 138.7 MHz on seed 1, failed on seed 2 (121.2 MHz
right gear, 79.6 MHz core) and passed on seed 3 (149.3 MHz). Flip-flops and
logic LUTs, without carry and RAM cells and without the buffer read logic,
pass on seed 1, which is the committed setting.

## 3. Results

The final figures of seed 1 are given below.

| Clock | Constraint | Fmax |
|---|---|---|
| gear right | 140 MHz | 160.23 MHz |
| gear left | 140 MHz | 180.73 MHz |
| core | 80 MHz | 169.98 MHz |
| local | 125 MHz | 192.90 MHz |
| crossing (`xclk_in`) | 40 MHz | 737.46 MHz |
| eth_rx (`rgmii_rxc`) | 125 MHz | 1416.43 MHz |

The utilisation reported by nextpnr is shown below.

| Resource | Used |
|---|---|
| LUT4, total | 8932 of 83640 |
| LUT4, logic / carry / RAM / RAM write | 6994 / 1338 / 400 / 200 |
| Flip-flops | 4973 |
| DP16KD (EBR) | 0 of 208 |
| MULT18X18D | 0 of 156 |
| EHXPLLL | 2 of 4 |
| I/O | 70 of 365, 37 with IOLOGIC |
| ECLKSYNCB, CLKDIVF, ECLKBRIDGECS | 2, 2, 1 |

All 70 ports were placed at the pins of `constraints/tsf_top.lpf`, and the
run had 0 warnings. The edge clocks were promoted to bank 6 ECLK0 and bank 3
ECLK1, the PLLs were placed at `EHXPLL_LL` and `EHXPLL_UR`.

## 4. Receivers with a shared sweep schedule

Later runs follow the receiver changes of runs/ooc-link: one delay sweep
schedule per side (`sweep_sequencer`, in the generate block of lanes 0 and
12 so that the side regions of `flow/floorplan.py` keep it at its lanes'
edge), the frame-bit report of `fcmd_rx` wired to the right phase check, the
`IDDRX2F` and `ODDRX2F` resets taken from the clock sequence, and the core
count reset only by the clock sequence. The commands of `make synth` and
`make pack` ran with their outputs in a separate build folder. The floorplan
and the nextpnr options are unchanged.

The first shared schedule only timed the lanes, and every clock passed (right
gear 156.27 MHz, 6061 LUT4s). Moving the run tracking of all twelve lanes
into the schedule, with their run state in distributed RAM, failed both gear
clocks:

```
ERROR: Max frequency for clock      '$glbnet$gear_clock_right': 134.34 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock       '$glbnet$gear_clock_left': 128.80 MHz (FAIL at 140.02 MHz)
```

Both paths ran in one cycle from the lane index through the RAM read, the
run comparison and the new state into the adder of the target. The state is
now read, and the run length compared, in the cycle that takes the lane's
scan, and the target is added a cycle after the judgement. The final run of
seed 1 passes every clock with 0 warnings, and the bitstream packed:

```
floorplan: 3683 cells on the left edge, 4382 on the right edge
Info: Max frequency for clock            '$glbnet$core_clock': 163.16 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock      '$glbnet$gear_clock_right': 155.84 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock       '$glbnet$gear_clock_left': 167.93 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock           '$glbnet$local_clock': 139.35 MHz (PASS at 125.00 MHz)
```

The seed-1 figures of the runs are compared below.

| Item | First run | Shared schedule | Shared run tracker |
|---|---|---|---|
| gear right | 160.23 MHz | 156.27 MHz | 155.84 MHz |
| gear left | 180.73 MHz | 180.90 MHz | 167.93 MHz |
| core | 169.98 MHz | 155.98 MHz | 163.16 MHz |
| local | 192.90 MHz | 178.92 MHz | 139.35 MHz |
| LUT4 logic / carry / RAM / RAM write | 6994 / 1338 / 400 / 200 | 4851 / 610 / 400 / 200 | 4767 / 264 / 464 / 232 |
| LUT4, total | 8932 | 6061 | 5727 |
| Flip-flops | 4973 | 4913 | 4443 |
| TRELLIS_COMB after packing | | 6455 | 5865 |

The worst right gear path runs from the count valid flag into the reset of
the return counter of the command receiver's schedule (6.42 ns, 1.61 ns
logic), the worst left gear path from a judged run state into the RAM write
of the left schedule (5.95 ns), and the worst core path from the buffer read
position into the set and reset of a read word of lane 23 (6.13 ns). The
local clock lost 39 MHz between the last two runs with no change in its
logic, so its figure moves with placement. Its worst path runs from the
pseudo-random wait of the reset controller through the step timer's compare
into a divider reset enable (7.18 ns, 5.47 ns of it routing).

## 5. Full top level

The runs below place and route `tsf_top` with every built unit connected:
the receivers and transmitters, the hit windows and selection, the Hough
unit, the merge unit with the trigger frame, the readout and the control
unit. The fit engines are not built, so the vote bus has no source, and
synthesis drops the segment words to the fit and the vote-driven part of the
Hough unit (doc/clocks.rst, section 6). Each run is `make pack` (seed 1,
`--placer static`, no allow-fail option) on an export of the commit named,
in a separate build folder. Synthesis took 70 to 83 minutes and place and
route 27 to 40 minutes on a machine at a load average of 40 to 48, and 48
and about 36 minutes at a load of 10 to 35 (third run).

The first run (8dfda07, side regions only) failed every clock but the
crossing clock:

```
ERROR: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 109.77 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock        '$glbnet$gear_clock_right': 101.30 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock         '$glbnet$gear_clock_left': 115.23 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock             '$glbnet$local_clock': 62.25 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock              '$glbnet$core_clock': 77.29 MHz (FAIL at 80.00 MHz)
```

Both gear clocks were limited by the read multiplexer of the gear registers
in `tsf_top`, which decoded the address, chose among twelve or thirteen lane
blocks and converted a Gray count in one cycle (9.87 ns on the right). The
left multiplexer also took the fast-command words, which made a false path
from the right gear domain (10.0 ns). The local clock was limited by a path
from the bank's flash buffer EBR (4.26 ns clock to output) through the
bank's write data into the readout counter adders of `tsf_top` (16.1 ns),
and the control unit was spread over 44 columns. The read is now done in
two steps, each block's word at the offset in the port's read cycle and the
block in the next, when the port takes the data. Readout register writes
are applied one cycle after the bank offers them. The merge takes a
registered copy of the core reset, the command receiver is kept in the
corner by its pin and the control unit under the RGMII pins
(`flow/floorplan.py`).

The second run (0c707b3) met the core, local and RGMII clocks and missed
both gear clocks by 4 to 7 %:

```
ERROR: Max frequency for clock        '$glbnet$gear_clock_right': 134.68 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock         '$glbnet$gear_clock_left': 129.57 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock             '$glbnet$local_clock': 125.79 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clock': 90.08 MHz (PASS at 80.00 MHz)
```

Both worst paths were again glue of `tsf_top`. On the right the spy-trigger
stretch compared the parities of 26 Gray counts and reset its hold counter
in the same cycle (7.43 ns), and on the left the latency meter found the
last input word of twelve lanes and decoded the stamp's write enable in one
cycle (7.72 ns). Both now take one more register.

The third run (4ce087f, which holds both fixes) did not finish on seed 1:
the static placer's strict legalisation of 53,289 cells was still running
after 36 minutes and was stopped. The same legalisation completed on seed 2
with the same regions and on seed 1 without them, and both runs finished in
about 36 minutes, so the hang
belongs to the seed and the regions together. Seed 2 met every clock but the
right gear clock:

```
ERROR: Max frequency for clock        '$glbnet$gear_clock_right': 127.21 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock         '$glbnet$gear_clock_left': 146.31 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock             '$glbnet$local_clock': 125.74 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clock': 88.43 MHz (PASS at 80.00 MHz)
```

Its worst right path runs inside the receiver of lane 22, from the frame
position through the frame check and the lock decision into the adder of the
lock-loss counter (7.86 ns, 4.8 ns of it routing). The receiver now takes the
count steps into a register before its three error counters. Without the
regions (seed 1) the right and left gear clocks reached 132.94 and
133.44 MHz and the local clock 100.26 MHz, so the regions stay.

`placement.png` shows seed 2 of the third run (`make placement`), one block
per tile coloured by the unit with the most cells in it: receivers orange,
transmitters yellow, clocking grey, hit windows light blue, Hough unit blue,
merge vermilion, readout green, control pink, and the glue of `tsf_top`
dark grey. The fit unit (black in later pictures) is not in that design.

## 6. Results

The figures of the runs are compared below with the last record of section
4. LUT4 positions count logic, carry, distributed RAM and its write ports as
nextpnr reports them before packing.

| Item | Section 4 (01d6ac1) | 8dfda07 | 0c707b3 | 4ce087f (seed 2) |
|---|---|---|---|---|
| gear right (140 MHz) | 155.84 MHz | 101.30 MHz | 134.68 MHz | 127.21 MHz |
| gear left (140 MHz) | 167.93 MHz | 115.23 MHz | 129.57 MHz | 146.31 MHz |
| core (80 MHz) | 163.16 MHz | 77.29 MHz | 90.08 MHz | 88.43 MHz |
| local (125 MHz) | 139.35 MHz | 62.25 MHz | 125.79 MHz | 125.74 MHz |
| eth_rx, `rgmii_rxc` (125 MHz) | not timed | 109.77 MHz | 182.62 MHz | 174.34 MHz |
| crossing, `xclk_in` (40 MHz) | not reported | 702.25 MHz | 657.03 MHz | 722.54 MHz |
| LUT4 positions | 5,727 | 42,503 | 42,925 | not counted |
| flip-flops | 4,443 | 35,899 | 36,815 | 36,875 |
| DP16KD (EBR) | 0 | 91 | 91 | 91 |
| MULT18X18D | 0 | 0 | 0 | 0 |
| TRELLIS_COMB after packing | not read | not read | 45,453 | 45,771 |

The shares of the units in these runs were not counted. The fit engines
are missing from all of them, so they do not show the size of the image.

## 7. Integrated design with the fit

With the fit unit connected (5c8d956: five tuple-fit engines of the first
build, the Hough unit of its run 10 state, the streaming merge), nothing of
the hit windows or the Hough unit is left without a reader, and the design
no longer fits the device. `make synth` took 125 minutes on an export of
5c8d956, 84 of them in `memory_libmap`, which mapped 768 small memories of
the hit windows one by one (93ff317 folds them into 96 wide ones). Its
statistics and nextpnr's utilisation are given below.

```
    86189   LUT4
    16452   CCU2C
    10035   PFUMX
     1783   TRELLIS_DPR16X4
    48031   TRELLIS_FF
      111   DP16KD
        9   MULT18X18D
Info: 	          TRELLIS_FF:   48031/  83640    57%
Info: 	        TRELLIS_COMB:  143739/  83640   171%
```

nextpnr-ecp5 (`make pack`, seed 1, static placer) accepted the netlist and
started placement at 171 % of the device's LUT positions. The run was
cut off in placement, after more than 30 minutes, when its machine was
replaced, and gave no result.

The out-of-context sizes explain the total: the Hough unit takes 31,968 LUT4
equivalents, a fit engine 5,262 after its rework (8,273 in this netlist, five
of them), the hit windows 24,074, the fit unit 4,408, the merge 6,241, the
readout about 5,100 and the control unit 5,684, against 83,640 in the
device.

### 7.1 Synthesis time and the packing check

The netlist of 93ff317 (engines of `runs/ooc-fit` section 7, the Hough unit
of its run 11, wide hit-window memories) was synthesized twice on the same
machine, once with the flat flow of 5c8d956 and once with memories mapped
before the design is flattened (`flow/synth.tcl` since 340fc23:
`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten` up to `map_ffram`,
then `flatten` and the rest of `synth_ecp5`). The flat run spent 4,117 of
5,937 s in `memory_libmap`, which walks the whole module once for each of
the 785 memories. Mapped per module, the memories took under five minutes.

```
flat flow          End of script. ... time: 5937.33s ... MEM: 4548.37 MB peak
                   Time spent: 66% 1x memory_libmap (4117 sec), 10% 129x opt_expr (630 sec), ...
memories first     Elapsed (wall clock) time (h:mm:ss or m:ss): 25:37.38
```

The table below compares the two netlists.

| Cell | Flat flow | Memories first |
|---|---:|---:|
| LUT4 | 83,156 | 83,806 |
| CCU2C | 10,492 | 10,591 |
| PFUMX | 10,970 | 10,948 |
| L6MUX21 | 1,046 | 993 |
| TRELLIS_DPR16X4 | 1,783 | 1,783 |
| TRELLIS_FF | 54,102 | 54,031 |
| DP16KD | 111 | 111 |
| MULT18X18D | 9 | 9 |
| Wall time | 99 min | 26 min |

The second flow is within 1 % of the first in every cell type, so it is the
committed one. A placement of a netlist this size cannot succeed, and nextpnr
does not stop on it, so `make pack-check` (the CI check) packs the netlist
with `--pack-only` and the LPF, and `scripts/pack_check.py` fails when a cell
type exceeds the device. On the second netlist it took 21 s and reported the
lines below.

```
TRELLIS_FF       54031 of  83640   64.6 %
TRELLIS_COMB    125320 of  83640  149.8 %
TRELLIS_RAMW      1783 of  10455   17.1 %
DP16KD             111 of    208   53.4 %
MULT18X18D           9 of    156    5.8 %
TRELLIS_IO          70 of    365   19.2 %
FAIL  pack: TRELLIS_COMB uses 125320 of 83640 (150 %)
```

The script's self-test feeds it seven logs (one that fits, logic over the
device, no utilisation section, a missing cell line, an unparsed line, a
failed run and a run cut short), and each of the six bad ones fails it.

### 7.2 Share of the units

To split the netlist by unit, the same RTL (b55fa63, engines before the
threshold form) was synthesized without flattening (`synth_ecp5 -noflatten`
after `read_slang --keep-hierarchy`, 34 min), and the cells of every module
were summed by the first level of its instance path. Without optimization
across module boundaries the total is 98,263 LUT4 and 10,904 CCU2C, about
14 % above the flat netlist, so the split gives the shares, not the sizes
after packing. The table below lists the units in order of size.

| Unit | LUT4 | CCU2C | LUT4 equivalents | LUT RAM (DPR16X4) | FF | DP16KD | MULT18X18D | Estimate of the requirements |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Hough unit (`hough`) | 34,364 | 1,382 | 37,128 | 0 | 15,153 | 66 | 0 | 9,500 |
| Fit unit and five engines (`fit`) | 17,945 | 6,132 | 30,209 | 300 | 8,969 | 20 | 9 | 9,000 |
| Hit windows, finders, selection (`hits`) | 20,367 | 127 | 20,621 | 1,248 | 11,172 | 0 | 0 | 20,000 |
| Logic of `tsf_top` itself | 5,960 | 827 | 7,614 | 0 | 2,708 | 0 | 0 | |
| Merge and trigger frame (`merge`) | 4,185 | 961 | 6,107 | 0 | 3,091 | 0 | 0 | 3,000 |
| Control (`control`) | 4,930 | 585 | 6,100 | 8 | 5,451 | 12 | 0 | 4,500 |
| 25 lane receivers | 5,263 | 363 | 5,989 | 116 | 5,761 | 0 | 0 | 3,600 |
| Readout (`readout`) | 3,715 | 407 | 4,529 | 63 | 2,631 | 13 | 0 | 2,500 with outputs |
| 12 lane transmitters | 1,068 | 0 | 1,068 | 48 | 432 | 0 | 0 | |
| Clocking and resets (`clocks`) | 459 | 120 | 699 | 0 | 399 | 0 | 0 | |

The Hough unit and the fit take 67,000 of about 120,000 LUT4 equivalents,
against 18,500 in the estimate. The engines of e300c0a take 3,876 LUT4
equivalents each instead of 5,262 out of context (`runs/ooc-fit` section 7),
about 6,900 less for the five, which leaves the design well over the device.

## 8. Not checked

The integrated design was not placed, because it packs to 150 % of the
device's logic cells, so none of its clocks has a figure from the device.
The place and route of sections 3 to 6 left out the fit or the whole trigger
path, and their seeds 2 to 4 were run only where stated. Hold times,
minimum delays and the skew between the two gear clock networks are not
reported by nextpnr. The netlist of e300c0a, with the smaller engines, is
synthesized and packed by every `make check`, and its figures are in the
README, not in this record.
