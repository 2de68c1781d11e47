# Top-level testbench runs

## 1. Bench

The bench in `tb/top` runs `tsf_top` in Verilator 5.046 (`--timing`, time precision 1 fs) with the ECP5 models of `tb/prims`. A C++ harness reads `stim.txt` and drives the 24 input lanes and the fast-command lane as serial streams at 560 Mb/s, bit 13 first, each with the static skew of its `SKEW` line and the triangular drift of its `WANDER` line. The 40 MHz crossing clock is taken from the same time base, with its rising edge at the start of every crossing while the clock is present. The 25 MHz oscillator runs at the `LOCAL_PPM` offset from the start, and `rgmii_rxc` runs at 125 MHz with `rgmii_rx_ctl` and `rgmii_rxd` held at idle.

The twelve output pins are recorded as transitions and cut into bits at the 1.786 ns bit time. A frame is found where eight 14-bit words of even parity carry the marker 1, 1, 1, 1, 0. For every `T` and `R` record the frame nearest its nominal slot (within four crossings) is compared lane by lane, window number and payloads included, and a lane whose mask bit is clear must show no frame there. The latency of a frame is measured from the end of the last bit of window `w` at the fast-command pin (static skew included, wander left out) to the first bit of the frame at the output pin. Section 10.1 of the specification allows 934 to 946 ns, and the bench also requires every lane's latency to stay within 10 ps over the whole run.

The top has no register bus yet, so `L` and `K` records are compared through probes in `tb/top/tb_top.sv`. A window of a lane counts as delivered when the elastic buffer matches any of its words at the core read, and only windows whose eight words were all read by a running core are compared. Every word the core reads is also compared with the stimulus (the `delivery` check), which is the payload when the lane delivers the window and the word has even parity, and the idle payload otherwise. The counters are read from the receivers after the last crossing.

A case passes only when every check passes. Records that cannot be compared (`A`, `F`, the `bad_address` field of `K`), events that cannot be driven, a record whose slot lies after the end of the run, an unparsed line and a run time-out are failures.

## 2. Use

The commands below build the models in `build/tb-top` and run the cases, the self-test and the four-state run.

```
python3 tb/top/run_top.py                 # six cases in parallel, one line each
python3 tb/top/run_top.py --self-test     # every check made to fail once
tb/top/four_state.sh                      # Icarus, unknown outputs after reset
make -f Makefile -f tb/top/top.mk top-test PYTHON=python3
```

`RELOCK_WAIT` is a register of the control unit, which is not built, so each value that a case asks for gets its own model with the `tsf_top` parameter set. A single case is run with `build/tb-top/model_16/Vtb_top --case tests/cases/tb_smoke`, and its log lists every check and the first differences.

## 3. Bring-up

With the clock present only from the first crossing of the file (`--preroll 0`), the board is not running when the `BC0` of crossing 3584 arrives. The clock sequence takes 828 to 1254 crossings from power-up in these runs, and 1547 crossings after the clock return of `tb_clock_loss`. Most of it is spent training the fast-command lane, about 420 crossings for every attempt of the right side, and the right phase check rejects the wrong divider phase at random (two retries after the return). These times are far longer than the 218 to 499 crossings that section 11.3 gives for the recovery, which were measured with a behavioural command receiver. The count then loads on the `BC0` of crossing 7168, and every lock record is 448 windows late. The bench therefore starts the crossing clock and idle traffic 3000 crossings before the file by default, still after the previous orbit start, so that the count loads on crossing 3584 as the model assumes.

The table below compares the two bring-ups on `tb_smoke`.

| Pre-roll | Clock sequence running | Count loaded | lock | delivery |
|---|---|---|---|---|
| 0 | crossing 4788 | crossing 7170 | FAIL, windows 897 to 1023 missing on all lanes | FAIL, 1192 words |
| 3000 | crossing 1788 | crossing 3586 | PASS, 895 windows | PASS, 171,840 words |

## 4. Results

The cases ran on a snapshot of commit 86382a2 with `python3 tb/top/run_top.py`, in 12 to 21 s each, after a build of about 90 s. An earlier run on 4142ae5 gave the same verdicts.

```
FAIL  tb_smoke              16 s  failing: const, trigger, readout, latency, counters
FAIL  tb_occupancy10        15 s  failing: const, trigger, readout, latency, counters
FAIL  tb_parity_retrain     16 s  failing: const, trigger, readout, latency, counters
FAIL  tb_core_reset         14 s  failing: const, events, trigger, readout, latency, counters, access
FAIL  tb_clock_loss         21 s  failing: const, events, trigger, readout, latency, lock, delivery, counters, access
FAIL  tb_domain_resets      12 s  failing: const, events, trigger, readout, latency, lock, delivery, counters, access
0 passed, 6 failed
```

The receivers pass the lock and delivery checks in the four cases whose events the top can take, and their parity, framing and lock-loss counts match the model there except on lane 24. The failures and their causes are listed below.

| Check | Cases | Cause |
|---|---|---|
| trigger, readout, latency | all | The trigger path and the readout are not connected. The lanes send idle words without framing and, where never-written buffer entries match the count, all-zero words. No frame is found, so no latency is measured. |
| const | all | `expected.txt` carries `FRAME_WRITE 28`, while section 10 gives 32. The cases were written before the model took 32. |
| counters, lane 24 | parity retrain, core reset, clock loss, domain resets | The fast-command receiver counts one framing error in the window of the count load (crossing 3593, and 14345 after the clock return), while the model expects none. It happens when the count becomes valid one crossing later against the command frame (note `count loaded, board crossing 3586 in crossing 3587`), so `tb_smoke` and `tb_occupancy10` escape it. |
| counters | all | `bad_address` and the fast-command counters (`bc0_mismatch`, `resync`, `train`) have no counter in the top, so `K` and `F` records cannot be compared in full. |
| events, access | core reset, domain resets, clock loss | `tsf_top` ties every domain reset request to 0 and has no register bus, so the resets are not driven and no access is made. |
| lock, delivery | domain resets | The gear resets are not driven, so the lanes keep delivering in windows 909 to 1023 (left) and 987 to 1045 (right). Lane 3 counts a second parity error that the reset would have cleared. |
| lock, delivery | clock loss | The clock returns in crossing 10652 and the sequence runs from crossing 12199, long after the first `BC0` that `RELOCK_WAIT = 64` allows (10752). The count loads on the `BC0` of crossing 14336 and the lanes lock 448 windows after the model. |

## 5. Self-test and four-state run

The self-test runs eleven variants of `tb_smoke` and a time-out, and every variant gave the verdicts it must give (`12 passed, 0 failed`). Five of them feed the output checks a stream written from the expected records (`--loopback`), which must pass clean and fail on a changed trigger word, a changed readout word, one flipped output bit and a one-bit phase step in mid-run. The others fail the constants, the parser and the run length, and on the RTL a shortened lock record, one flipped input bit (`delivery` and `counters`) and a run given 0.5 s.

The four-state run (Icarus 13) starts the clocks and idle traffic 1500 crossings before an orbit start and runs 400 crossings past the count load. It found no X or Z on the control outputs (`phy_resetn`, `flash_csn`, `flash_wpn`, `flash_holdn`, `programn_out`, `mdc`, `rgmii_txc`, `rgmii_tx_ctl`, `led`) after the local reset was released at 2.6 us, nor on `rgmii_txd`, `flash_mosi`, `trig_out` and `ro_out` after the gear resets of their sides were released at 31 us. The run takes about 2 min 15 s. `mdio` is left out because the design releases it and the board pulls it up. An X forced onto `phy_resetn` for 100 ns was reported.

## 6. Not checked

The latency and the frame comparison have never seen a real frame from the RTL. The bench expects the readout frame of pass `w` to carry window number `w`, as trigger frames do (section 8.3), which section 9.2 does not state. The build warnings of the RTL are not looked at here, because lint is a check of its own.
