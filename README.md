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

## Status

Met and open targets are listed below with the run and commit that made each
figure.

## Known issues
