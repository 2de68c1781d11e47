# Hough Unit: Out-of-Context Timing Runs

## 1. Design under test

The runs build `hough_unit` alone (32 rows, 64 vote banks and the peak
finder) for the LFE5U-85F, speed grade 8, CABGA554, with no I/O placed.
The target is 107 MHz, a third above the 80 MHz core clock, because the
full image takes that margin back, and about 12,000 LUT4 equivalents (a
CCU2C counts two, a PFUMX or L6MUX21 one), because the other units take
about 60,000 of the 83,640. Every bank must map to one DP16KD and no vote
word may sit in LUT RAM. Since run 8 the quotient table takes two more, so
66 block RAMs are expected.

## 2. Commands

Synthesis and place and route are the steps of `flow/ooc_hough.sh`. Each
run kept its netlist in its own build folder. Runs 1 to 8 used the first
pair of commands, and runs 9 to 11 the second, which the script now runs.

```
yosys -p "read_slang -D SYNTHESIS tsf_tables_pkg.sv rtl/hough/hough_*.sv --top hough_unit;
          synth_ecp5 -top hough_unit -json hough_unit.json; tee -o utilization.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json hough_unit.json \
  --freq 107 --placer heap --seed N --threads 1 --report report_N.json --log pnr_N.log

yosys -p "read_slang -D SYNTHESIS tsf_tables_pkg.sv rtl/hough/hough_*.sv --top hough_unit;
          synth_ecp5 -top hough_unit -nowidelut -json hough_unit.json; tee -o utilization.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json hough_unit.json \
  --freq 107 --placer static --seed N --threads 1 --report report_N.json --log pnr_N.log
```

Run 1 used `--placer static` on two seeds and `--placer heap` on a third.
Run 5 used `--router router2`. Runs 1 to 6 read a table package generated
in the build folder by the rule of `model/tsf/tables.py`, before the
committed `rtl/generated/tsf_tables_pkg.sv` existed. Its offsets are
identical to the committed file, which run 7 and the script read.

## 3. Results

The table below gives the synthesis figures and the frequency each seed
reached after routing. A figure in brackets is nextpnr's estimate after
placement, for a seed whose routing was stopped.

| Run | Change | LUT4 | PFUMX | FF | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|-----|--------|-----:|------:|---:|-------------:|-------------:|-------------:|
| 1 | first RTL (static placer, heap on seed 3) | 51,365 | 5,344 | 25,823 | 66.38 | 64.55 | 64.52 |
| 3 | peak numbering, division, list update and drop sums pipelined | 51,553 | 5,661 | 28,286 | (58.89) | (59.80) | |
| 4 | vote map and division by 7 split, list slots from registers | 50,731 | 4,926 | 28,988 | (62.83) | 85.17 | |
| 5 | two-level row gather, registered relations, ranks and sums | 51,667 | 6,124 | 33,275 | (68.57) | (71.95) | |
| 6 | division by 7 from a table, both word sums formed early | 52,200 | 6,089 | 33,275 | 94.23 | 92.34 | 91.48 |
| 7 | gather step decoded per group, one cycle ahead | 52,061 | 5,997 | 33,300 | 99.56 | 93.48 | 95.76 |

Every run mapped the banks to 64 DP16KD and the peak record queue to 198
TRELLIS_DPR16X4. Run 1 also used two MULT18X18D for a constant product,
which later runs form with adders. Run 2 was synthesized only.

Utilization after packing in run 7 was 59,207 of 83,640 logic cells (71%),
33,300 flip-flops, 198 LUT RAM write ports and 64 of 208 DP16KD.

## 4. Cause and fix

Run 1 failed everywhere. Its worst path ran from the peak rows through the
running peak count of a step, the slot offsets, the record-written flag and
the record counter, five carry chains and three wide multiplexers in one
cycle. The slack histogram showed several thousand endpoints between -1 and
-5 ns, so the next changes cut every stage found deeper than about five
levels rather than one path at a time. The peak numbering became three
registered stages, the centroid division two, the vote map and the division
by 7 were split, the list update was separated from the bin detection, and
the drop counts were summed in balanced trees instead of chains of eight.

```
run 1  clk-to-q 0.40  peaks.ordered   ->  record_now carry chain        2.52
       ...            offset carry    ->  record_write wide mux        12.35
       setup          peaks.record_count                               15.49 ns
```

Run 4 reached 85.17 MHz. Its worst path was the row read of the peak
finder. The step register selected two rows out of all 32 through a 16 to 1
multiplexer whose inputs are the frozen lists of every bank, spread over the
whole die. Of the 11.74 ns, 9.7 ns were routing, with single hops of 2.1 and
3.5 ns out to a bank and back.

```
run 4  clk-to-q 0.40  peaks.fetched (step)       ->  reads[0].row          1.35
       routing  2.14                             ->  fetched mux           3.67
       routing  3.48  fetched mux  ->  rows[3].banks[1].frozen_count      8.49
       setup          peaks.window                                       11.74 ns
```

The fix gathers the rows in two registered levels, a 4 to 1 choice within
each group of four steps next to its rows and a 4 to 1 choice between the
groups in the peak finder. The same change registered the cell relations
before they are reduced, registered the rank compares before they are
counted, split the centroid sums, and read the oldest peak record straight
from LUT RAM instead of loading an 800-bit register with a high-fanout
enable. Run 5 placed at 68.6 and 72.0 MHz (run 4 placed at 62.8 and 64.1,
run 3 at 58.9 and 59.8), but router2 did not converge. After 198 iterations
it still had about a hundred overused wires, so it was stopped. Run 6 adds a
table for the division by 7 and precomputed vote map word sums, and goes
back to the default router.

In run 6 the worst path of seeds 2 and 3 was the first gather level itself.
The step counter sits in the peak finder, and its decode drove the select
of every group register next to the banks, 5.9 to 6.7 ns away in one hop.

```
run 6  clk-to-q 0.40  peaks.step                  ->  step decode carry     2.82
       routing  1.66                              ->  staged select LUT     4.66
       routing  5.88  staged select  ->  frozen_count mux near the bank   10.71
       setup          peaks.staged                                        10.83 ns
```

Seed 1 of run 6 reached 94.23 MHz and failed elsewhere. The peak walker
reads the oldest record straight from LUT RAM, compares the ranks of its 24
cells and selects one, and the read data crosses the spread LUT RAM in one
hop of 4.6 ns.

```
run 6  clk-to-q 0.40  peaks.record_head           ->  records LUT RAM read  3.32
       routing  4.59  records read data           ->  rank compare          8.08
       routing  0.60                              ->  chosen_position       10.49
       setup          peaks.pick_position                                  10.61 ns
```

Run 7 decodes the step once per group, one cycle ahead, into a register of
that group. The group decodes differ, so synthesis keeps them apart and the
placer can put each one beside the rows it selects. The walker's read path
is unchanged in run 7.

Run 7 reached 99.56, 93.48 and 95.76 MHz, and each seed ended on a
different path. Seed 1 ended in a bank, where the block RAM is read
without its output register, so its data leaves 4.26 ns after the clock,
and the same cycle forwards the word and finds which bins the vote raised.
Seed 3 ended on the walker's LUT RAM read described for run 6. Seed 2 ended
on window timing. The bank stage delays of all 64 banks are identical,
synthesis merged them into one register, and that register drives the list
logic of every bank across the die.

```
seed 1  clk-to-q 4.26  rows[31].banks[0] block RAM DOB1  ->  merged        5.85
        routing  0.77                                    ->  raised_now    9.93
        setup          raised                                             10.04 ns
seed 2  clk-to-q 0.40  rows[0].banks[0].list_first
        routing  6.59                  ->  list_count logic of another bank 6.98
```

The next changes follow from these paths. The bank can register the merged
word's previous contents and find the raised bins one stage later, so the
block RAM read only feeds the forwarding and the write. The walker can pick
its cell in two registered halves. The per-bank and per-row copies of the
window timing must be kept apart in synthesis, or made to differ, so that
each drives only its own bank. None of these is in the committed RTL or
measured.

## 5. Before and after

The table below sets the figures of each change against the run before it.

| Change | Best seed before (MHz) | Best seed after (MHz) | LUT4 | FF | Window end to `peak_last`, empty pass (cycles) |
|--------|----------------------:|---------------------:|-----:|---:|-------------------------------------:|
| Runs 1 to 4: stages deeper than five levels cut | 66.38 | 85.17 | 51,365 to 50,731 | 25,823 to 28,988 | 35 to 39 |
| Runs 4 to 6: two-level gather, registered relations, ranks and sums | 85.17 | 94.23 | 50,731 to 52,200 | 28,988 to 33,275 | 39 to 44 |
| Runs 6 to 7: gather step decoded per group | 94.23 | 99.56 | 52,200 to 52,061 | 33,275 to 33,300 | 44 |

The frequency was bought with flip-flops and latency. The peak stream of a
pass without peaks now ends 44 cycles after the last vote cycle at the
ports, and a pass with 16 peaks in its last rows can take 16 more.

## 6. Not met and not checked

The target of 107 MHz is not met. The worst paths left are routing hops of
several nanoseconds between the banks, spread over the die, and the peak
finder. The unit fills about 70% of the logic cells of the device on its
own, against an estimate of 9,500 LUTs in the requirements, so the full
image cannot hold it in this form and its timing was not tried.

Router2 did not converge on run 5 and was stopped. Both seeds of run 3 and
seed 1 of run 4 were stopped while routing, after their netlists had been
superseded, to give the machine's cores to newer ones. Those seeds show only
the placement estimate.

Hold timing, paths from and to the ports (which are unconstrained out of
context) and any simulation of the routed or synthesized netlist were not
checked. The depth of the peak record queue (16 records) rests on an
argument that the walker empties a pass within 16 cycles of its last
record. A debug bench saw at most 8 records, and no case was built that
forces the worst case.

The block RAM check of `flow/ooc_hough.sh` was seen failing on a copy of
the tree whose block RAM wrapper had a second read port. Synthesis put the
banks in 2,502 TRELLIS_DPR16X4 and the script stopped with "no DP16KD in
utilization.txt, expected 64" and exit status 1. A missing table package
stops it the same way. The options `-nobram` and `-noflatten` were tried
first as bad inputs and did not change the count, because the block RAM
attribute and the frontend's flattening override them.

## 7. Run 8: one listed cell per bank and a two-slot peak stream

### 7.1 Cause

Runs 1 to 7 kept six list entries per bank in flip-flops, a frozen copy of
each, and a row-serial peak walk over 16 steps. The lists, relations and
records took about 45,000 of the 52,000 LUT4, and the peak stream of a pass
ended 53 to 63 cycles after its vote window started. Synthesis of single
modules of the run 7 RTL with `synth_ecp5 -nowidelut` gave the split below.

| Module (run 7) | LUT4 | CCU2C | FF |
|----------------|-----:|------:|---:|
| `hough_bank` | 559 | 6 | 348 |
| `hough_row` (two banks, two maps) | 1,264 | 40 | 821 |
| `hough_peaks` | 14,774 | 619 | 9,220 |

### 7.2 Fix

The bank list holds one cell (section 7.5 of the specification), so a row
offers at most two cells and the peak test of every cell against its five
possible neighbours is done for all rows in one cycle. Peaks are ordered by
count, then row and bin, and two are taken per cycle from a 128-place order
vector (count-5 places first). The centroid sums are formed per cell while the
first peaks are picked, and both quotients come from one block RAM table. The
vote path lost its row-local copy and arrival registers, the read of a new or
forwarded word is cleared by the block RAM output reset instead of a 35-bit
multiplexer, and the block RAM carries `no_rw_check`, because a read that
meets a write of the same word is always cleared. Without it Yosys adds a
36-bit collision bypass to every bank. A prototype bank measured 261 LUT4
with the bypass and 214 without it.

### 7.3 Results

The model and the RTL were compared by `make hough-test`. The physics run
(`scripts/physics_run.py --jobs 6`, 40,000 windows per configuration) was
made on commit 4ce087f with the model of runs 1 to 7 and again with the new
list and order rules, both in worktrees of that commit.

| Configuration | Efficiency before (%) | Efficiency after (%) | Fake share before (%) | Fake share after (%) |
|---------------|---------------------:|--------------------:|---------------------:|--------------------:|
| none dead | 99.55 +- 0.13 | 99.39 +- 0.16 | 4.36 | 4.45 |
| SL0 dead | 96.59 +- 0.36 | 96.67 +- 0.36 | 3.56 | 3.56 |
| SL1 dead | 96.94 +- 0.34 | 96.94 +- 0.34 | 0.69 | 0.69 |
| SL2 dead | 96.28 +- 0.38 | 96.28 +- 0.38 | 0.90 | 0.94 |
| SL3 dead | 96.51 +- 0.37 | 96.47 +- 0.38 | 0.51 | 0.51 |
| SL4 dead | 96.88 +- 0.35 | 96.84 +- 0.35 | 2.47 | 2.51 |
| crowded, SL0 dead | 91.82 +- 0.46 | 91.48 +- 0.47 | 5.25 | 5.38 |

The two-board run does not stay. Of 2,664 edge tracks, 2,625 were reported
once, 13 twice and 26 never before the change, and 2,515, 31 and 118 after
it. One board can list a second track in the bank and row where the other
board lists the edge track, so their peaks differ. The list-full drops rose
from 0 to between 4,009 and 13,354 per configuration.

```
two boards    seed 7130  edge tracks 2664  once 2625  twice 13  never 26    (before)
two boards    seed 7130  edge tracks 2664  once 2515  twice 31  never 118   (after)
```

A per-row list of one cell was also run in the model only. It lost 0.1 to
0.4 % with a superlayer dead and 1.7 % in the crowded run, and left 132 edge
tracks unreported, so it was not taken.

### 7.4 Not met and not checked

Synthesis, place and route and the full bench run of the final RTL had not
finished when this record was written, so run 8 has no size or frequency
yet. Six bench cases (straddle, plane edges, forwarding, lazy clear, bank
overflow, random load) matched the model word for word on the RTL before its
lint clean-up, with `peak_last` 25 to 29 cycles after window cycle 0, and
every self-test fault was caught. The find-first of the peak order
is a 128-place chain, and its depth is the most likely worst path. The
`flow/ooc_hough.sh` check expects exactly 64 DP16KD, and run 8 needs one more
for the quotient table, so that script fails on run 8 until its count is
raised.

## 8. Runs 9 to 11: six-bin words and a smaller peak finder

### 8.1 Run 8 measured

Synthesis of the run 8 RTL with `-nowidelut` gave 34,140 LUT4, 3,282
CCU2C, 16,060 FF, 64 MULT18X18D and 66 DP16KD, which is 40,704 LUT4
equivalents. The script stopped on the block RAM count, because the
quotient table is read four times a cycle (two quotients for each of two
peaks) and so takes two dual-port blocks. The check now expects
`2 * ROWS + 2`. The multipliers came from the bin of each listed cell,
14 times the word address, which Yosys put in one MULT18X18D per bank.

```
ooc_hough: 66 DP16KD in build/.../utilization.txt, expected 65
```

### 8.2 Changes

The two-board regression of run 8 came from the word boundaries, not from
the single list entry. With seven bins to a word the boundaries of two
neighbouring boards are five bins apart (96 bins per sector), so a track at
the common edge could straddle a word on one board and sit in one word on
the other. One board then listed two of its cells and the other one, and the
centroids differed. Words of six bins put 16 words in a sector, so both
boards hold the same words and banks where their planes overlap (section 7.3
and 7.8 of the specification). Two list entries per bank, for the halves of
the plane or for the margins and the interior, were tried in the model
first and changed nothing.

The changes below were made in order. The peak finder figures are from
synthesis of `hough_peaks` alone with `-nowidelut`. Runs 9, 10 and 11 built
the Hough RTL of commits c561f32, 1b72afb and b5b770f with the committed
table package of their time.

| Change | `hough_peaks` LUT4 equivalents |
|--------|------------------------------:|
| Run 8 RTL | 17,403 |
| Six-bin words, listed cell given as word address and position, neighbours related by address and position (each pair once), bin formed after the pick | 16,779 |
| Column and row sums of the centroid formed as {cells, fives} codes, since a row has at most one listed cell in each column | 11,757 |
| Both picks from a tree of place tallies instead of two 128-place chains (run 10) | 11,719 |

The banks no longer form a bin, so the multipliers are gone. The
subtraction of seven-bit bins in every relation was replaced by a compare
of word addresses and positions, because cells of one bank touch only at
the same address and cells of different banks only across a word boundary.

### 8.3 Run 9

Run 9 built the RTL before the tally tree. It synthesized to 29,978 LUT4
and 1,109 CCU2C (32,196 LUT4 equivalents), 14,556 FF and 66 DP16KD. Seed 1
routed at 24.43 MHz. Seeds 2 and 3 placed at 20.74 and 21.92 MHz and were
stopped while routing, once seed 1 had shown the cause. The worst path ran
from the peak flags through the pending chain of the peak order, about
fifty LUTs in a row, because synthesis kept the 128-place find-first as a
chain and the second pick waited for the first.

```
seed 1  clk-to-q 0.40  peaks.neighbour_five                ->  pending chain     2.08
        logic    0.18 each, about fifty LUT4 in series ...  ->  pending chain    35.38
        setup          peaks.pending                                             40.93 ns
```

About 1,000 further endpoints had between -3.4 and -1.4 ns of slack, so
the chain was not the only path to fix.

Run 10 computes, for every place, whether one or two places are pending
below it, from quads of four places, blocks of four quads and a
three-level prefix over the eight blocks. The first pick, the second pick
and the places left are read from these tallies side by side. The walk
closes on the count of peaks, taken from the peak flags in its first cycle
and from the registered count after.

### 8.4 Run 10

Run 10 synthesized to 30,010 LUT4 and 1,115 CCU2C (32,240 LUT4
equivalents), 14,556 FF and 66 DP16KD, and packed into 33,670 of 83,640
logic cells. Seeds 1, 2 and 3 routed at 68.06, 73.01 and 58.22 MHz. Every seed ended on
the same path. The peak flags are
mapped to places in the first cycle of the walk, so the loop held the place
multiplexer and the tally tree, and the pick valids and the pick count were
formed by a 128-input OR of the picks after the tree, then a carry chain.

```
seed 1  clk-to-q 0.40  peaks.neighbour_five                 ->  place and tally tree
        logic    0.18 each, eleven LUT4                     ->  later_places       11.87
        logic                                               ->  pick_valid1        13.19
        carry                                               ->  emitted            14.57
        setup          peaks.emitted                                               14.69 ns
```

About 1,700 endpoints of seed 1 had negative slack, between -0.4 and
-5.3 ns.

Run 11 loads the places with the peak test, in the cycle the lists are
final, so the walk starts from a register. The pick valids come from the
tally of all blocks, the walk counts its steps instead of its picks, and the
picks are mapped from places to cells after the pick register.

### 8.5 Run 11

Run 11 synthesized to 29,744 LUT4 and 1,112 CCU2C (31,968 LUT4
equivalents), 14,684 FF and 66 DP16KD, and packed into 33,394 of 83,640
logic cells. Seeds 1, 2 and 3 routed at 73.37, 74.38 and 78.56 MHz. The
peak finder no longer holds the worst path. Every seed ended in a vote bank, on the path from the vote map registers
through the bank split of the map, the arrival and queue multiplexers to
the head item, the forwarding compare and the read-clear of the block RAM
(its output reset). Of about 13.5 ns, 10.7 ns are routing, because the
map registers, the queue and the block RAM of a bank are placed apart.

```
seed 1  clk-to-q 0.40  rows[31]...vote_map.usable_held
        routing  4.48  to rows[21]                          ->  bank split          4.88
        routing  0.5 to 0.9 per hop, seven LUT4             ->  head, perform       10.86
        routing  1.07                                       ->  read_clear          13.18
        setup    0.45  rows[21].row.banks[0]...memory.RSTB                          13.63 ns
seed 2  clk-to-q 0.40  rows[6]...vote_map.position_held
        routing  1.95  2.54                                 ->  head[0]              8.70
        routing  about 0.6 per hop, four LUT4               ->  read_clear          13.00
        setup    0.45  rows[6].row.banks[1]...memory.RSTB                           13.44 ns
```

The first hop of seed 1 comes from a register that synthesis shares
between all 32 rows, because its input does not depend on the row (the
valid, range and superlayer test of the segment). About 1,800 endpoints of
seed 1 had negative slack, down to -4.3 ns. Seed 3 ended on the same path
as seed 1, from the shared register to the read-clear of `rows[8]`, bank A
(12.73 ns, 10.09 ns of it routing).

The next changes follow from these paths and are neither made nor
measured. The map can fold the segment test into its row-specific range
flags and drop the shared register. The bank split can be registered in the
map, so a bank reads its arrivals from registers beside it, at the cost of
more logic ahead of that register. The read-clear can be formed from the
queue state alone, with the forwarding of an arriving item decided a cycle
later, or the block RAM can be read a cycle later with its output register,
at one cycle of latency, which the peak stream of section 7.7 of the
specification does not have to spare.

### 8.6 Where the logic goes

The table below splits run 11 by module, from synthesis of each module
alone with `-nowidelut`. The bank was also synthesized without its list
stage and without its queue, to split it further.

| Part | Instances | LUT4 | CCU2C | LUT4 equivalents | Total |
|------|----------:|-----:|------:|-----------------:|------:|
| Vote bank | 64 | 251 | 0 | 251 | 16,064 |
| of which queue | | about 62 | | | about 3,970 |
| of which list stage | | about 73 | | | about 4,670 |
| of which read, merge, forwarding and flags | | about 116 | | | about 7,420 |
| Vote maps of one row (two slots) | 32 | 115 | 22 | 159 | 5,088 |
| Peak finder | 1 | 10,483 | 538 | 11,559 | 11,559 |

The banks alone are larger than the target of about 12,000. Each bank holds
its own queue of three items with two arrivals a cycle, a read-modify-write
of a 30-bit word with forwarding, and the list update, and there are 64 of
them. Of the peak finder, about 7,000 LUT4 equivalents are the relations and
peak test of 64 cells, the walk and the two 64-to-1 record multiplexers, and
the rest are the centroid codes of every cell. Reaching 12,000 would need
rules with less work per bank (for example a shallower queue or votes
shared between the two banks of a row) and a peak search that reads the
centroid of a picked cell only, which costs a pipeline stage that the
latency of section 7.7 does not have. Neither was tried.

### 8.7 Physics and two boards

The physics run (`scripts/physics_run.py --jobs 6`, 40,000 windows per
configuration, 8,000 for the crowded run and the two-board run) was made on
commit fc40b67 for the rest of the chain, once with words of seven bins and
once with words of six, both in worktrees of that commit. The table below
gives the figures.

| Configuration | Efficiency, seven bins (%) | Efficiency, six bins (%) | Fake share, seven (%) | Fake share, six (%) | List-full drops, seven | List-full drops, six |
|---------------|---------------------------:|-------------------------:|----------------------:|--------------------:|----------------------:|--------------------:|
| none dead | 99.35 +- 0.16 | 99.27 +- 0.17 | 4.41 | 4.13 | 13,422 | 12,997 |
| SL0 dead | 96.51 +- 0.37 | 96.47 +- 0.37 | 3.68 | 3.68 | 5,715 | 5,592 |
| SL1 dead | 96.78 +- 0.35 | 96.67 +- 0.35 | 0.76 | 0.76 | 4,266 | 4,190 |
| SL2 dead | 96.28 +- 0.38 | 96.28 +- 0.38 | 0.94 | 0.86 | 4,161 | 4,056 |
| SL3 dead | 96.51 +- 0.37 | 96.43 +- 0.38 | 0.51 | 0.43 | 4,042 | 3,893 |
| SL4 dead | 96.80 +- 0.35 | 96.92 +- 0.35 | 2.54 | 2.47 | 5,591 | 5,448 |
| crowded, SL0 dead | 91.19 +- 0.48 | 91.59 +- 0.47 | 5.68 | 5.41 | 6,753 | 6,562 |

Every change of efficiency lies within its error. The two-board run
changed as shown below.

```
two boards    seed 7130  edge tracks 2664  once 2522  twice 27  never 115    (seven bins)
two boards    seed 7130  edge tracks 2664  once 2629  twice 18  never 17     (six bins)
```

The same run with two list entries per bank and seven-bin words (halves of
the plane, or margins and interior) gave 2,522, 27 and 115 again, and six
entries per bank gave 2,617, 11 and 36.

### 8.8 Before and after

The table below sets the figures of each run against the one before it.
A frequency in brackets is the estimate after placement.

| Run | LUT4 | CCU2C | LUT4 equivalents | FF | DP16KD | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|-----|-----:|------:|-----------------:|---:|-------:|-------------:|-------------:|-------------:|
| 8 (synthesis only, also 64 MULT18X18D) | 34,140 | 3,282 | 40,704 | 16,060 | 66 | | | |
| 9 | 29,978 | 1,109 | 32,196 | 14,556 | 66 | 24.43 | (20.74) | (21.92) |
| 10 | 30,010 | 1,115 | 32,240 | 14,556 | 66 | 68.06 | 73.01 | 58.22 |
| 11 | 29,744 | 1,112 | 31,968 | 14,684 | 66 | 73.37 | 74.38 | 78.56 |

### 8.9 Not met and not checked

Neither target is met. The unit takes 31,968 LUT4 equivalents against
about 12,000, so with about 60,000 for the other units the image does not
fit the LFE5U-85F, and it reaches 73.37 to 78.56 MHz against 107 MHz, on
the vote bank paths of section 8.5.

Every RTL change of runs 9 to 11 matched the model on all twelve bench cases
(`make hough-test`), and every planted fault of the bench self-test was
caught. The bench case `peak_burst` now runs to its end. It had searched
dense passes too wide to give 16 peaks, and it now takes passes 40 or 80
fine units wide. The case `reset_mid_peaks` needed a pass of at least 14
peaks before the reset, so that the reset cuts a peak stream. The case
`peaks` no longer asks for seven peaks in the last four rows, which one
listed cell per bank cannot give and which no longer bears on the timing of
the stream.

The size summary that `flow/ooc_hough.sh` now prints was seen failing
with status 1 and "no LUT4 count in utilization.txt" on an empty
utilization file. Hold timing, the paths from and to the ports, and
simulation of the synthesized or routed netlist were not checked. The two-list-entry rules
and the list of six entries were run in the two-board model only, never in
RTL. The per-module figures of section 8.6 come from separate synthesis
runs and do not add up exactly to the unit.

## 9. Run 12: the segment split in one stage

### 9.1 Cause and fix

Word time lags the core count by nine cycles, because the elastic buffers
register the word they read, so the vote window of pass `w` starts in core
cycle 31 after the end of its window. With the peak stream 25 to 32 cycles
after the window start, a pass of 15 or 16 peaks ended its stream in cycle
63 and made its last merge decisions in cycle 64, after the load window of
the merge unit (cycles 61 to 63), and its frame went out as that of an
invalid pass. The two register stages of the segment split are now one, so
the stream comes 24 to 31 cycles after the window start and ends by cycle
62 (specification sections 7.7 and 10.3).

### 9.2 Results

Run 12 is `flow/ooc_hough.sh` on commit 827d951, seed 1 from the script
and seeds 2 and 3 from the same netlist with the script's nextpnr options.

```
LUT4 29724  CCU2C 1112  PFUMX 0  L6MUX21 0  FF 14635  LUT4 equivalents 31948
seed 1: 69.43 MHz   rows[31]...vote_map.usable_held -> rows[3].banks[0].vote_bank.settled (LSR)  14.40 ns
seed 2: 75.71 MHz   rows[31]...vote_map.usable_held -> rows[30].banks[1]...memory.RSTB           13.21 ns
seed 3: 70.20 MHz   rows[17].banks[0].vote_bank.listed_position -> peaks.pending                14.25 ns
```

Routing takes 10.7 to 11.9 ns of each worst path. No worst path passes the
split. The split alone, between input and output registers in a wrapper that
is not kept, routes at 103.22 MHz on seed 1, 9.69 ns,
against 107 MHz.

| Run | LUT4 | CCU2C | LUT4 equivalents | FF | DP16KD | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Window start to `peak_last` (cycles) |
|-----|-----:|------:|-----------------:|---:|-------:|-------------:|-------------:|-------------:|-------------:|
| 11 | 29,744 | 1,112 | 31,968 | 14,684 | 66 | 73.37 | 74.38 | 78.56 | 25 to 32 |
| 12 | 29,724 | 1,112 | 31,948 | 14,635 | 66 | 69.43 | 75.71 | 70.20 | 24 to 31 |

### 9.3 Not met and not checked

The targets of section 8.9 stay unmet. The best seed fell from 78.56 to
75.71 MHz and the mean of the three from 75.44 to 71.78 MHz, on the same
vote bank paths and on the peak test, whose logic did not change. The split
alone misses 107 MHz by 0.34 ns. Hold timing, the ports and the netlist
were not checked. The bench (`make hough-test`) passes 25 of 25 with
`peak_last` at most 31 cycles after window cycle 0, and with that bound the
RTL of run 11 fails three cases.
