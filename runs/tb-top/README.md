# Top-level testbench runs

## 1. Bench

The bench in `tb/top` runs `tsf_top` in Verilator 5.046 (`--timing`, time precision 1 fs) with the ECP5 models of `tb/prims`. A C++ harness reads `stim.txt` and drives the 24 input lanes and the fast-command lane as serial streams at 560 Mb/s, bit 13 first, each with the static skew of its `SKEW` line and the triangular drift of its `WANDER` line. The 40 MHz crossing clock is taken from the same time base, with its rising edge at the start of every crossing while the clock is present. The 25 MHz oscillator runs at the `LOCAL_PPM` offset from the start, and `rgmii_rxc` runs at exactly 125 MHz.

The twelve output pins are recorded as transitions and cut into bits at the 1.786 ns bit time. A frame is found where eight 14-bit words of even parity carry the marker 1, 1, 1, 1, 0. For every `T` and `R` record the frame nearest its nominal slot (within four crossings) is compared lane by lane, window number and payloads included, and a lane whose mask bit is clear must show no frame there. Frames that meet a stopped edge clock of their side, a stopped crossing clock, or the 100 ns after either, are not taken, because the held pins and the words around them can pass for a frame. The latency of a frame is measured from the end of the last bit of window `w` at the fast-command pin (static skew included, wander left out) to the first bit of the frame at the output pin. Section 10.1 of the specification allows 934 to 946 ns, and the bench also requires every lane's latency to stay within 10 ps over the whole run.

The lock (`L`), counter (`K`) and fast-command (`F`) records are compared through probes in `tb/top/tb_top.sv`. A window of a lane counts as delivered when the elastic buffer matches any of its words at the core read, and only windows whose eight words were all read by a running core are compared. Every word the core reads is also compared with the stimulus (the `delivery` check). A word is expected idle when a gear reset of its side meets the crossings from its arrival to its read, as section 12.4 of the specification states. The receiver counters, the `bad_address` counts of the core and the fast-command counters of `tsf_top` are read after the last crossing.

A case passes only when every check passes. Events that cannot be made, a record whose slot lies after the end of the run, an unparsed line and a run time-out are failures.

## 2. Register bus

The bench drives request frames on `rgmii_rxd` and `rgmii_rx_ctl` and decodes the reply frames on `rgmii_txd`, `rgmii_tx_ctl` and `rgmii_txc` as the interface document (title "Track Segment Finder: Interface", sections 2 and 3) defines them. Each nibble is set 2 ns before the edge of `rgmii_rxc` that samples it, the low nibble for the rising edge. A reply is taken only with its preamble, both MAC addresses, the IPv4 header and checksum, the UDP ports, length and checksum, and the FCS correct, and its six 32-bit words are compared with the expected reply word for word.

Every run opens a session with host number `0x5E551001` once the board leaves its quiet time, and reads `IDENTITY`. That read gives the time from the first nibble of a frame to the start of execute, and the later requests are timed from it. The stimulus events become the requests below.

| Event | Request | Expected reply |
|---|---|---|
| `RESET_ASSERT` or `RESET_RELEASE` of core, gear_left or gear_right | `WRITE` of `RESET_HOLD` with the domains held after the event | `OK`, data 0 |
| `RESET_ASSERT` of eth_rx | `WRITE` of 1 to `ETH_RESET` | `OK`, data 0 |
| `ACCESS` of local | `READ` of `IDENTITY` | `0x54534631` |
| `ACCESS` of core | `READ` of `OUTPUT_LATENCY` | `0x24` |
| `ACCESS` of gear_left or gear_right | `READ` of `LANE_PARITY` of lane 0 or lane 12 | 0, the count a reset of the side has just cleared |
| `ACCESS` of eth_rx | `READ` of `IDENTITY`, or of `BOARD_PORT` when eth_rx is in reset | `0x54534631`, or no reply |

An `ERROR` record is expected as `NOCLOCK` (status 6) during a clock outage and as `RESET` (status 5) otherwise, with data 0. A request that eth_rx must drop reuses the sequence number of the next one, so it reads another register to keep the replies apart.

The frame of each request is started on the edge of `rgmii_rxc` that puts execute, or the reset that it causes, in the window that its crossing allows. The crossing of the core and of each gear side is taken from probes of their counts. The latencies measured on the RTL at 0 ppm are given below. Execute starts that late because the receive FIFO holds each frame until its FCS has been checked.

| Step | Time |
|---|---|
| First nibble of a request to the start of execute | 1338.2 ns |
| Start of execute to the reset controller output | 48 ns (6 local cycles) |
| Start of execute of the `ETH_RESET` write to the eth_rx reset | 1216 ns (152 local cycles) |
| eth_rx reset, from its rise to its fall | 8213.8 ns |

At -35 ppm (`tb_clock_loss`) execute starts 1336.7 to 1340.8 ns after the first nibble.

The `events` check requires every reset to land in the crossing of its event, as each domain sees it. A core reset must first be seen in the first core cycle of crossing `A`, and released for the first core cycle of crossing `R`. A gear reset is asserted in crossing `A` when the first core read that finds the side's lanes idle is the first read of `A`, which the model's word rule needs. The buffer ready flag drops on the first gear edge after the reset and reaches the core through two flip-flops, so the reset rises before crossing `A` begins in the gear domain, which the model's rule for the receivers (held from crossing `A`) does not follow exactly. A gear release must leave its side out of reset from a gear cycle of crossing `R`. The eth_rx reset must rise in crossing `A`, and its first receive cycle after the release must lie in crossing `R`. The `access` check requires every request to be sent, every expected reply to arrive and match, no other reply or execute, and the execute of each access to start in the crossing of its record. The access after the eth_rx reset must start in the first receive cycle after the release.

The bus cannot reproduce every event that the earlier cases held, so `scripts/make_case.py` now refuses what it cannot make. No register resets the local domain. Two requests need at least 28.8 crossings of line time, so a reset made with `RESET_HOLD` lasts at least that long, and the case writer keeps requests 36 crossings apart. `ETH_RESET` holds eth_rx for 1024 local cycles, so that reset lasts 329 crossings. The board drops requests for `QUIET_CYCLES` local cycles after its local reset, so the bench model is built with `QUIET_CYCLES = 8192` (65.5 us), which each case lists as a constant of its expected file. `tsf_top` passes the parameter to the control unit, with the specification's 2^27 as default. The three cases with events were changed as below.

| Case | Before | After |
|---|---|---|
| `tb_core_reset` | core reset 7731 to 7738, core and local accesses in 7738 | core reset 7731 to 7843, core access 7767 (`ERROR`), local access 7803, core access 7879 |
| `tb_clock_loss` | local and core accesses in 7673 | local access 7660, core access 7696 (`ERROR`), core access 10800 after the count load |
| `tb_domain_resets` | resets of gear_left, local, eth_rx and gear_right of 2 to 14 crossings, each followed by an access in its release crossing | gear_left reset 7269 to 7347 with accesses 7305 (`ERROR`) and 7383, gear_right reset 7430 to 7474 with access 7510, eth_rx reset 7650 to 7979 with accesses 7750 (`ERROR`, no reply) and 7979 |

An access in the first cycle after a reset ends is made only after the eth_rx reset, whose frame starts in the first receive cycle after the release. A reset made with `RESET_HOLD` is released by a write, and the next request executes one frame later, so its access follows 36 crossings after the release. `RESET_STATUS` would refuse an earlier one for 8 local cycles in any case. The access in the first local cycle after `RESET_STATUS` clears is covered by the `race` cases of the control unit bench, not here. No access is made in the first cycle after the recovery from the clock loss, whose end the bench cannot know in advance.

## 3. Use

The commands below build the models in `build/tb-top` and run the cases, the self-test and the four-state run.

```
python3 tb/top/run_top.py                 # six cases in parallel, one line each
python3 tb/top/run_top.py --self-test     # every check made to fail once
tb/top/four_state.sh                      # Icarus, unknown outputs after reset
make -f Makefile -f tb/top/top.mk top-test PYTHON=python3
```

`RELOCK_WAIT` and `QUIET_CYCLES` are top-level parameters, so each pair of values that the cases ask for gets its own model, and a case without `QUIET_CYCLES` shares any model of its `RELOCK_WAIT`. `--jobs` sets the cases run at once, `--build-jobs` (or `TB_TOP_BUILD_JOBS`) the Verilator build jobs, and `--build-dir` the folder. A single case is run with `build/tb-top/model_3000_8192/Vtb_top --case tests/cases/tb_smoke`, and its log lists every check, the timing of every request and the first differences.

## 4. Bring-up

Every case starts its clock 3000 crossings before the orbit start of crossing 3584 and sets `RELOCK_WAIT = 3000`, so the count loads on that `BC0` without a pre-roll (`--preroll 0`). In `tb_smoke` the clock sequence runs from crossing 1756, after one retry of the right side, and the log lines below show the count load in crossing `b = 3584` and the start of the core count nine crossings later, which section 11.5 of the specification states.

```
note clock sequence running in crossing 1756
note count loaded, board crossing 3586 in crossing 3586
note core count started, core crossing 3593 in crossing 3594
```

In `tb_clock_loss` the clock stops in crossing 7653 and returns in 7700, the sequence runs again from crossing 8461, and the count loads on the `BC0` of crossing 10752 (`board crossing 10754`, core count from 10761).

## 5. Differences resolved

The cases of commit b5f424d failed in every case on four differences between the RTL and the model. Each was settled against the specification as follows.

**First frames after a count load.** The model framed every slot after the load, from pass 443. The RTL cannot, because its core count starts in crossing `b + 9`, and the merge writes the frame of pass `w` from crossing `8(w + 1) + 31`. The transmitters started at the first window boundary after their count became valid and sent whatever their buffers held from before, zero in simulation and old words after a clock loss. A jump of the idle pattern, when the word slot realigns at the first count step, also read as a frame of window 0, because every rotation of the idle word has even parity. The fix is in both. `tsf_top` enables the trigger lanes of each side from crossing `b + 20` (pass `b/8 - 3`, the first frame written whole) and the readout lanes from `b + 44`, after the row ring of `readout_lanes` has filled. `lane_tx` starts and restarts only at a frame boundary (`FRAME_POSITION`), and it holds the line at zero until its count is valid. The model and section 12.4 frame the same slots.

**Framing error of the command lane at the load.** The command lane took the window of the frame that loads the count before the count was valid, and the frame was judged against that stale number. `lane_rx` now retakes the window when the count loads, as the model assumed.

**Frame cut by a clock stop.** The model required the clock over the slot only, but a frame leaves the pins 1.4 to 2.4 crossings after its slot. The model now requires the clock for `OUTPUT_PATH = 2` crossings after the slot. The case writer refuses a stop in exactly that crossing, where the outcome depends on the skew of the command lane, and the bench no longer takes a frame that meets a stopped crossing clock.

**Accepts in the hold after a clock return.** The RTL held the readout in reset with the trigger path until the first valid pass, so the accepts of passes 1375, 1415 and later got no event. Sections 9.10 and 11.3 treat these passes as after a core reset, which are answered with `INVALID` events, so the RTL was changed. The readout now leaves reset with the core count, and the model starts it with the word of crossing `b + 5`.

The counters check also compared only the receiver counts and failed every case on `bad_address` and the fast-command counters, which `tsf_top` now holds. It reads them through probes as well. The model counts a bad address only while the hit windows run, as the RTL does.

## 6. Frames during a core reset

With the register bus driven, `tb_core_reset` shows a difference between the RTL and the model that the earlier reset of 7 crossings could not show, because no frame slot began inside it. The model sends the frame of every invalid pass with the invalid flag set, as sections 11.2 and 12.4 of the specification require, since a core reset is not among the conditions of section 12.4 under which a side sends no frames. The RTL clears `output_sending` and `frame_enable` in `tsf_top` while `core_reset` is asserted, so the trigger and readout lanes send idle words without framing in the slots whose frame would be written during the reset. The RTL therefore disagreed with the specification. The differences in the reset of crossings 7731 to 7842 are listed below.

| Passes (slot crossings) | Expected | Seen at the pins |
|---|---|---|
| 961, readout (7732) | readout frame of window 1 | frame with window number 0 |
| 962 to 967 (7740 to 7787) | trigger frames with status payload `800` in crossing 4 of lane 0, readout frames | no frame |
| 968, 969 (7788 to 7803) | trigger status payload `800` | trigger payload `000`, readout frames with payload `1e9` in crossing 0 (968) and window number 0 (969) |
| 970 to 975 (7804 to 7851) | as 962 to 967 | no frame |

The bench names the first lane that differs in each slot, lane 0 here. The bits printed with `--bits` show the unframed idle word on trigger lanes 0, 4 and 7 and readout lane 2 from crossing 7744 to 7787. Passes 976 to 982, written after the release, are sent as invalid frames, and pass 983, the first valid one, matches. The trigger lane 0 latency check fails with them (615 slots framed, 603 measured). Every reset, access and reply of the case matches.

The fix (04b1d4e) keeps the frame schedule running through a core reset. The merge unit holds only its peak, pass-record and candidate paths, the frame writer (`trigger_frame`) sends the frame of an invalid pass in every slot while the unit is held and finishes a frame whose status block is already formed, and `tsf_top` clears `output_sending` and `frame_enable` and resets the lane transmitters only while the core count is not valid. The readout needed no change, because its lanes already write idle rows through a reset. After the fix `tb_core_reset` matches in every slot (987 trigger and 987 readout frames, latency 937.500 to 938.000 ns in 615 slots). A core reset that begins after a pass's status block is formed lets that frame out as valid, where the model's rule counts the pass invalid. No case covers this.

## 7. Results

The cases ran in `make check` on a fresh clone of 340fc23, and again on 6330625, with the results below (times of 6330625).

```
PASS  tb_smoke              27 s
PASS  tb_occupancy10        27 s
PASS  tb_parity_retrain     24 s
PASS  tb_core_reset         29 s
PASS  tb_clock_loss         40 s
PASS  tb_domain_resets      25 s
6 passed, 0 failed
```

The latency of trigger lane 0 was 939.286 to 939.786 ns in `tb_smoke` and `tb_clock_loss` and 937.500 to 938.000 ns in the other four cases. The table below compares the run of 73fc840, recorded before the bus driver was written, with the run of the bus driver on 93ff317 and with the fixed RTL.

| Case | 73fc840 | Bus driver, 93ff317 | 340fc23 |
|---|---|---|---|
| `tb_smoke` | PASS | PASS | PASS |
| `tb_occupancy10` | PASS | PASS | PASS |
| `tb_parity_retrain` | PASS | PASS | PASS |
| `tb_core_reset` | FAIL: events, trigger, readout, access | FAIL: trigger, readout, latency (section 6) | PASS |
| `tb_clock_loss` | FAIL: events, access | PASS | PASS |
| `tb_domain_resets` | FAIL: events, trigger, readout, lock, delivery, counters, access | PASS | PASS |

## 8. Self-test and four-state run

The self-test runs sixteen variants and a time-out, and took 55 s on the model of section 7. Three are new. `reply word` changes the expected data of the `IDENTITY` read, `reply lost` leaves the second reply frame untaken, and both must fail the `access` check. `reset late` aims the first reset of `tb_domain_resets` one crossing late and must fail the `events` check while every reply still matches. The `receivers` variant now also requires the `access` check to pass on `tb_smoke`, which opens a session and reads `IDENTITY`.

```
PASS  self-test loopback       
PASS  self-test trigger word   
PASS  self-test readout word   
PASS  self-test output bit     
PASS  self-test output phase   
PASS  self-test idle frame     
PASS  self-test constant       
PASS  self-test unparsed line  
PASS  self-test early end      
PASS  self-test receivers      
PASS  self-test lock record    
PASS  self-test counter record 
PASS  self-test input bit      
PASS  self-test reply word     
PASS  self-test reply lost     
PASS  self-test reset late     
PASS  self-test time-out       time-out after 0.5 s
17 passed, 0 failed
```

The four-state run (`tb/top/four_state.sh`) passed with its self-test in the same `make check` runs.

## 9. Not checked

No `L1A` falls in crossings `b` to `b + 4` of a count load in these cases, so the start of the readout with the core count is checked only by the model tests. No bad address is sent, so `bad_address` is compared at zero only. The receiver counters are read through probes, not over the bus. The data of a gear register is known only just after a reset of its side, so the case writer refuses a gear access more than 48 crossings after one. Accesses between a clock return and the count load are refused, because their outcome depends on the progress of the recovery, and the model's rule for them (an error until the count loads) was not compared with the RTL. The latencies of section 2 were measured at 0 and -35 ppm only. The netlist smoke case was not run, and its wrapper has none of the bus probes, so the netlist bench makes no request.

## 10. Peak stream, early accepts and RELOCK_WAIT

Four cases were added on 349064d and run with `python3 tb/top/run_top.py` on its RTL, unchanged since 1148966. The six earlier cases still pass, and the four new ones fail.

```
PASS  tb_smoke              13 s
PASS  tb_occupancy10        11 s
PASS  tb_parity_retrain     14 s
PASS  tb_core_reset          9 s
PASS  tb_clock_loss         23 s
PASS  tb_domain_resets      15 s
FAIL  tb_peak_overflow      11 s  failing: trigger, readout
FAIL  tb_early_l1a_5        12 s  failing: readout, access
FAIL  tb_early_l1a_8         7 s  failing: readout, access
FAIL  tb_relock_wait        11 s  failing: trigger, readout, lock, access
6 passed, 4 failed
```

In `tb_peak_overflow` the planes of passes 904, 914 and 924 hold 17, 16 and 15 peaks (`case.json`). Their frames come out without candidates, and every other pass matches. The bits printed with `--bits` show the status word 0x800 on trigger lane 0 and 0x000 on lane 7 in the slot of pass 904, where the model has 0x008 (eight candidates) and 0x048 (one peak overflow, eight duplicates and repeats). The events of the three passes carry `INVALID` instead of `TRUNCATED`.

```
    pass 904 lane 0: crossing 0 payload 2aa, expected 369 (expected.txt line 1697)
    pass 914 lane 0: crossing 0 payload 2aa, expected 369 (expected.txt line 1717)
    pass 924 lane 0: crossing 0 payload 2aa, expected 3f5 (expected.txt line 1737)
    pass 940 lane 0: crossing 0 payload e10, expected e01 (expected.txt line 1770)
```

In `tb_early_l1a_5` the `L1A`s of crossings 3589 (b + 5 after the power-up load) and 7176 (b + 8 after the recovery load) get no event, the next event of each load shows `L1A_COUNT` 0 in its trailer, and the readout counters stay one short per load. `tb_early_l1a_8` fails in the same way for crossings 3592 and 7173.

```
    pass 463 lane 0: crossing 5 payload 2aa, expected e14 (expected.txt line 792)
    pass 478 lane 0: crossing 7 payload d00, expected d01 (expected.txt line 822)
    local 380 read of crossing 3773 (expected.txt line 1733): reply word 4 is 00000001, expected 00000002
    local 386 read of crossing 7432 (expected.txt line 1738): reply word 4 is 00000002, expected 00000004
```

In `tb_relock_wait` the first read of `RELOCK_WAIT` returns 4000 in an image built with 3000. The written 6584 reads back, but after the clock returns in crossing 3801 the count loads in crossing 7170 (note `count loaded, board crossing 7170`), where the model loads in 10752, so the trigger and readout lanes frame from pass 893 on and the lanes lock an orbit early.

```
    pass 893 lane 0: frame on a lane that must not frame, window number 5, -2.5 ns from the slot, payloads 2aa 2aa (expected.txt line 1651)
    lane 0 windows 1024 to 1383: delivered, not expected
    local 04b read of crossing 3440 (expected.txt line 2621): reply word 4 is 00000fa0, expected 00000bb8
```

The self-test passed 18 of 18 in 25 s. The new `read value` variant changes the expected data of the last `READ` of `tb_relock_wait` by one and must fail the `access` check with a reply fault reported for that read. With the RTL of 349064d that case already fails its first read, so the variant also looks for the changed read's own detail line.

The passes of `tb_peak_overflow` run at twelve times occupancy, and the front end drops 39 of the burst hits, which never reach the board. `L1A`s in crossings b to b + 4 of a load are still checked only by the model tests.

## 11. After the mends

The lane receivers' lock flags (f9b8cb0), the command lane's relock rule
(a53a7d0), the RELOCK_WAIT register (4bb8337) and the one-stage segment split
of the Hough unit (827d951) were merged into b5be267, and
`python3 tb/top/run_top.py --jobs 10` gave the lines below.

```
PASS  tb_smoke              12 s
PASS  tb_occupancy10        10 s
PASS  tb_parity_retrain     10 s
PASS  tb_core_reset          9 s
PASS  tb_clock_loss         17 s
PASS  tb_domain_resets       9 s
PASS  tb_peak_overflow       8 s
PASS  tb_early_l1a_5         7 s
PASS  tb_early_l1a_8         7 s
PASS  tb_relock_wait        10 s
10 passed, 0 failed
```

The latency check gave 937.500 to 938.000 ns or 939.286 to 939.786 ns per
case, as before.

The peak stream met its slot once a cycle was taken out of the chain after
the elastic buffers. Word time lags the core count by nine core cycles,
because the hit windows take each word in the cycle after its first read, and
a read one cycle earlier would break the write margin of specification
section 10.2. Every place where a unit in word time hands its result to a
unit on the core count was read in the RTL and compared with the schedule of the clock and
reset plan (section 6), counted from `C0`, the first core cycle after the
window.

| Hand-over | Cycles | Verdict |
|---|---|---|
| elastic buffer read to word time | word `x` held in `(x + 4, 1)` and `(x + 5, 0)` | consistent for hit windows, readout and spy buffer |
| trigger path hold release | core crossing 3564, word crossing 3560 | consistent |
| peak stream to merge | `C0 + 55` to `C0 + 62` | was 56 to 63, mended |
| pass record to merge | `C0 + 48` to `C0 + 63` | covers the stream |
| frame writes | `C0 + 62` to `C0 + 69` | unchanged |
| merge to readout | report in `C0 + 65` | read about 21 windows later |
| readout rows to output buffers | core crossing `x + 6` | written 7 crossings ahead; the comment said 8 and was corrected |
| first frames after a count load | `b + 20` and `b + 44` | not affected |

A pass of 16 peaks now makes its last merge decision in `C0 + 63`, the last
cycle of the load window, so the chain has no cycle to spare.
