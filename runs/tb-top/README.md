# Top-level testbench runs

## 1. Bench

The bench in `tb/top` runs `tsf_top` in Verilator 5.046 (`--timing`, time precision 1 fs) with the ECP5 models of `tb/prims`. A C++ harness reads `stim.txt` and drives the 24 input lanes and the fast-command lane as serial streams at 560 Mb/s, bit 13 first, each with the static skew of its `SKEW` line and the triangular drift of its `WANDER` line. The 40 MHz crossing clock is taken from the same time base, with its rising edge at the start of every crossing while the clock is present. The 25 MHz oscillator runs at the `LOCAL_PPM` offset from the start, and `rgmii_rxc` runs at 125 MHz with `rgmii_rx_ctl` and `rgmii_rxd` held at idle.

The twelve output pins are recorded as transitions and cut into bits at the 1.786 ns bit time. A frame is found where eight 14-bit words of even parity carry the marker 1, 1, 1, 1, 0. For every `T` and `R` record the frame nearest its nominal slot (within four crossings) is compared lane by lane, window number and payloads included, and a lane whose mask bit is clear must show no frame there. Frames that meet a stopped edge clock of their side, a stopped crossing clock, or the 100 ns after either, are not taken, because the held pins and the words around them can pass for a frame. The latency of a frame is measured from the end of the last bit of window `w` at the fast-command pin (static skew included, wander left out) to the first bit of the frame at the output pin. Section 10.1 of the specification allows 934 to 946 ns, and the bench also requires every lane's latency to stay within 10 ps over the whole run.

The bench has no register-bus driver, so `L` and `K` records and the `F` record are compared through probes in `tb/top/tb_top.sv`. A window of a lane counts as delivered when the elastic buffer matches any of its words at the core read, and only windows whose eight words were all read by a running core are compared. Every word the core reads is also compared with the stimulus (the `delivery` check). The receiver counters, the `bad_address` counts of the core and the fast-command counters of `tsf_top` are read after the last crossing.

A case passes only when every check passes. `A` records, events that cannot be driven, a record whose slot lies after the end of the run, an unparsed line and a run time-out are failures.

## 2. Use

The commands below build the models in `build/tb-top` and run the cases, the self-test and the four-state run.

```
python3 tb/top/run_top.py                 # six cases in parallel, one line each
python3 tb/top/run_top.py --self-test     # every check made to fail once
tb/top/four_state.sh                      # Icarus, unknown outputs after reset
make -f Makefile -f tb/top/top.mk top-test PYTHON=python3
```

`RELOCK_WAIT` is a register of the control unit, so each value that a case asks for gets its own model with the `tsf_top` parameter set. A single case is run with `build/tb-top/model_3000/Vtb_top --case tests/cases/tb_smoke`, and its log lists every check and the first differences.

## 3. Bring-up

Every case starts its clock 3000 crossings before the orbit start of crossing 3584 and sets `RELOCK_WAIT = 3000`, so the count loads on that `BC0` without a pre-roll (`--preroll 0`). In `tb_smoke` the clock sequence runs from crossing 1756, after one retry of the right side. The log lines below show the count load in crossing `b = 3584` and the start of the core count nine crossings later, which section 11.5 of the specification now states.

```
note clock sequence running in crossing 1756
note count loaded, board crossing 3586 in crossing 3586
note core count started, core crossing 3593 in crossing 3594
```

In `tb_clock_loss` the clock stops in crossing 7653 and returns in 7700, the sequence runs again from crossing 8461, and the count loads on the `BC0` of crossing 10752 (`board crossing 10754`, core count from 10761).

## 4. Differences resolved

The cases of commit b5f424d failed in every case on four differences between the RTL and the model. Each was settled against the specification as follows.

**First frames after a count load.** The model framed every slot after the load, from pass 443. The RTL cannot, because its core count starts in crossing `b + 9`, and the merge writes the frame of pass `w` from crossing `8(w + 1) + 31`. The transmitters started at the first window boundary after their count became valid and sent whatever their buffers held from before, zero in simulation and old words after a clock loss. A jump of the idle pattern, when the word slot realigns at the first count step, also read as a frame of window 0, because every rotation of the idle word has even parity. The fix is in both. `tsf_top` enables the trigger lanes of each side from crossing `b + 20` (pass `b/8 - 3`, the first frame written whole) and the readout lanes from `b + 44`, after the row ring of `readout_lanes` has filled. `lane_tx` starts and restarts only at a frame boundary (`FRAME_POSITION`), and it holds the line at zero until its count is valid. The model and section 12.4 frame the same slots.

**Framing error of the command lane at the load.** The command lane took the window of the frame that loads the count before the count was valid, and the frame was judged against that stale number. `lane_rx` now retakes the window when the count loads, as the model assumed.

**Frame cut by a clock stop.** The model required the clock over the slot only, but a frame leaves the pins 1.4 to 2.4 crossings after its slot. The model now requires the clock for `OUTPUT_PATH = 2` crossings after the slot. The case writer refuses a stop in exactly that crossing, where the outcome depends on the skew of the command lane, and the bench no longer takes a frame that meets a stopped crossing clock.

**Accepts in the hold after a clock return.** The RTL held the readout in reset with the trigger path until the first valid pass, so the accepts of passes 1375, 1415 and later got no event. Sections 9.10 and 11.3 treat these passes as after a core reset, which are answered with `INVALID` events, so the RTL was changed. The readout now leaves reset with the core count, and the model starts it with the word of crossing `b + 5`.

The counters check also compared only the receiver counts and failed every case on `bad_address` and the fast-command counters, which `tsf_top` now holds. It reads them through probes as well. The model counts a bad address only while the hit windows run, as the RTL does.

The table below compares the results before and after, on b5f424d and on 73fc840.

| Case | Before | After |
|---|---|---|
| `tb_smoke` | FAIL: trigger, readout, latency, counters | PASS |
| `tb_occupancy10` | FAIL: trigger, readout, latency, counters | PASS |
| `tb_parity_retrain` | FAIL: trigger, readout, latency, counters | PASS |
| `tb_clock_loss` | FAIL: events, trigger, readout, latency, counters, access | FAIL: events, access |
| `tb_core_reset` | FAIL: events, trigger, readout, latency, counters, access | FAIL: events, trigger, readout, access |
| `tb_domain_resets` | FAIL: events, trigger, readout, latency, lock, delivery, counters, access | FAIL: events, trigger, readout, lock, delivery, counters, access |

## 5. Results

The cases ran on commit 73fc840 with `python3 tb/top/run_top.py`, after a build of about 2.5 min.

```
PASS  tb_smoke              35 s  
PASS  tb_occupancy10        34 s  
PASS  tb_parity_retrain     22 s  
FAIL  tb_core_reset         25 s  failing: events, trigger, readout, access
FAIL  tb_clock_loss         48 s  failing: events, access
FAIL  tb_domain_resets      23 s  failing: events, trigger, readout, lock, delivery, counters, access
3 passed, 3 failed
```

In `tb_clock_loss` every trigger and readout frame matches, the events of the outage included, and the latency after the relock is the same as before the stop (939.286 to 939.786 ns on lane 0). The remaining failures all come from the register accesses and domain resets, which the bench cannot make without a register-bus driver.

| Check | Cases | Cause |
|---|---|---|
| events, access | core reset, clock loss, domain resets | The bench has no driver of the RGMII pins, so no `ACCESS` is made and no domain reset is requested. |
| trigger, readout | core reset | The core reset of crossings 7731 to 7738 is not made, so passes 962 to 969 go out valid where the model expects `INVALID` (status payload `800`). |
| trigger, readout, lock, delivery, counters | domain resets | The gear resets are not made, so the lanes keep delivering where the model retrains them, and lane 3 counts a second parity error. |

A register-bus driver was not written. It needs more than the frames of the session protocol. After every local reset the board drops requests for `QUIET_CYCLES` (1.07 s), so the 250 us runs need a shorter value, and `tsf_top` does not pass that parameter to the control unit. The access in the release crossing of the local reset of `tb_domain_resets` falls in that quiet time and would be dropped, while the model expects `OK`. Each domain reset and each access must also reach its domain in the crossing that the case names, through the Ethernet receive path and the synchronizers of the local domain, so the driver would have to time its frames from a measured latency. Two resets of `tb_domain_resets` cannot be requested over the bus as the case writes them. No register resets the local domain (`tsf_top` ties `local_reset_request` low, and only the local PLL starts a local reset), and `ETH_RESET` holds eth_rx for 1024 local cycles (8.2 us), while the case asks for 5 and 2 crossings. That case must change with the driver.

## 6. Self-test and four-state run

The self-test runs thirteen variants of `tb_smoke` and a time-out, and every variant gave the verdict it must give (`14 passed, 0 failed`). The new `counter record` variant raises the expected `bad_address` of lane 11 and the `resync` count by one, and the counters check fails on both.

The four-state run did not build in this round. Icarus 13 stops at `rtl/generated/tsf_tables_pkg.sv:19` (`sorry: unpacked array parameters are not supported yet`), which the fit engine's tables brought in.

## 7. Not checked

No `L1A` falls in crossings `b` to `b + 4` of a count load in these cases, so the start of the readout with the core count is checked only by the model tests. No bad address is sent, so `bad_address` is compared at zero only. The netlist smoke case was regenerated with the model but not run on the netlist. The build warnings of the RTL are not looked at here, because lint is a check of its own.
