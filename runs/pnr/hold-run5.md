# Hold and pin budgets of run 5

`flow/hold_check.py`, in the version that checks the lane capture and
quad-SPI budgets of `doc/clocks.rst`, was run on the routed files of run 5
(netlist of commit 589e848). Only seed 3 finished routing. Seeds 1, 2 and 4
were stopped in the router (nextpnr exit status 143) and left no routed
files, so they have no figures here. The `hold.txt` that the run wrote
itself comes from the earlier script and ends in `hold: UNCHECKED`, because
that version had no lane or quad-SPI budget.

```
python3 flow/hold_check.py build/pnr/seed3
```

The check took 43 s and 1.1 GB and exited 1 with

```
budget: NOT MET, quad-SPI data in setup, quad-SPI data out setup, quad-SPI enable out setup; hold met on 106818 register endpoints (worst 0.317 ns) and on every pin budget
```

| Check, margin in ns | Run 4 seed 1 | Run 4 seed 2 | Run 5 seed 3 |
|---|---|---|---|
| register endpoints | 102,423 | 102,423 | 106,818 |
| worst register hold slack | 0.359 | 0.359 | 0.317 |
| lane capture setup | 0.566 | 0.566 | 0.566 |
| lane capture hold | 0.673 | 0.673 | 0.673 |
| quad-SPI data in setup | -6.256 | -4.374 | -4.683 |
| quad-SPI data in hold | 11.204 | 10.895 | 11.197 |
| quad-SPI data out setup | -2.831 | -3.195 | -3.366 |
| quad-SPI data out hold | 15.871 | 15.815 | 15.792 |
| quad-SPI enable out setup | -4.165 | -3.774 | -4.563 |
| quad-SPI enable out hold | 16.939 | 16.335 | 17.142 |
| quad-SPI CS# setup | 1.427 | 3.679 | 3.336 |
| quad-SPI CS# hold | 13.886 | 12.773 | 13.023 |

The worst register path is now a port B address register of the grid
beside the address input of its block RAM, whose hold figure in the SDF is
0.086 ns:

```
path 1, worst of its relation: slack 0.317 ns, acc_clk -> acc_clk
           grid.banks[0].columns[2].b_address_TRELLIS_FF_Q_4/CLK
    0.479  grid.banks[0].columns[2].b_address_TRELLIS_FF_Q_4/Q
    0.553  grid.banks[0].columns[2].memory.0.4/ADB4
  arrival 0.553, required 0.236 = edge 0.000 + capture clock 0.150 + hold 0.086 - common clock 0.000
```

Every hold side is met. The quad-SPI setup sides miss for the reason given
in `hold-run4.md`, and by similar amounts, because the target still decodes
the data lines in the fabric before the first register and launches its
outputs from fabric registers. The lane figures are the same as in run 4,
since nextpnr writes fixed I/O wire figures and every lane reads 39 DELAYG
taps.

## Not checked

- Seeds 1, 2 and 4 of run 5, which have no routed files.
- The primary clock skew that the SDF gives as zero, and the assumed figures
  of both pin budgets, as listed in `hold-run4.md`.
