# Murphi check of the register transport

`make model` was run on commit 16a0ea5 (rumur from Debian's packages, C compiled
with -O2 -mcx16). Every model that must pass passed, and every model that must
fail failed on the property it names, so the checks are seen to fail.

The verdicts are listed below.

| Run | Expected | Result | States | Time (s) |
|---|---|---|---|---|
| regproto, 3 slots, liveness off | pass | pass | 1,029,680 | 139 |
| regproto, 2 slots, liveness | pass | pass | 32,743 | 4 |
| regengine, cycle by cycle | pass | pass | 287,133 | 44 |
| quiet time of one packet lifetime | fail | request of an older session or board life executed | 12,407 | 3 |
| engine without the check stall | fail | check differs from the atomic rule | 1,452 | 0 |
| engine without the transmit stall | fail | reply differs from the atomic rule | 122,573 | 7 |
| sequence-only rule, host restart | fail | invariant "host retry is answered" failed | 24 | 0 |
| sequence-only rule, lost reboot reply | fail | request executed twice | 50 | 0 |
| sequence-only rule, board reset | fail | request sent before the board reset executed | 16 | 0 |
| sequence-only rule, wrap | fail | request executed twice | 177 | 0 |

The longest model took 139 s, under the five-minute limit, with the machine
loaded by other runs. What the models leave out is listed in the interface
document (title "Track Segment Finder: Interface", section 6): register data,
error statuses, more than one host, real packet lifetimes (two quiet-time
steps), and the full 64-cycle access time-out (one step).
