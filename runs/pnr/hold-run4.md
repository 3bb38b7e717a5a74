# Hold check of run 4

`flow/hold_check.py` was run on the routed files of run 4, seeds 1 and 2
(netlist of commit 37b22e7). Seeds 3 and 4 did not finish routing, so they
have no hold figures. The script is the version added with this record. It
was not run from `flow/pnr.sh`, because the hook would rerun nextpnr, but the
two hook lines were run by hand on a copy of seed 1.

```
python3 flow/hold_check.py build/pnr/seed1
python3 flow/hold_check.py build/pnr/seed2
```

Each run took about 40 s and 1.0 GB. Both ended in

```
hold: UNCHECKED, register paths met (102423 endpoints, worst 0.359 ns), unchecked: lane capture, quad-SPI pins
```

so every register path meets hold. The verdict is still not a pass, because
the lane and quad-SPI pins have no hold figure in a budget (exit 3).

## Register paths

| Relation | Endpoints | Seed 1 worst ns | Seed 2 worst ns |
|---|---|---|---|
| acc_clk -> acc_clk | 21,158 | 0.359 | 0.359 |
| core_clk -> core_clk | 62,269 | 0.359 | 0.359 |
| lane_clk -> lane_clk | 14,393 | 0.359 | 0.359 |
| sram_clk -> sram_clk | 3,267 | 0.359 | 0.359 |
| sram_clk falling -> sram_clk | 36 | 4.404 | 4.402 |
| sram_clk -> sram_a_capture_clk | 36 | 2.292 | 2.321 |
| sram_clk -> sram_b_capture_clk | 36 | 2.213 | 2.357 |
| sram_a_capture_clk -> sram_clk falling | 18 | 3.341 | 3.341 |
| sram_b_capture_clk -> sram_clk falling | 18 | 3.192 | 3.101 |
| qspi_sck -> qspi_sck | 1,109 | 0.359 | 0.359 |
| qspi_sck -> qspi_sck falling | 5 | 10.960 | 10.746 |
| qspi_cs_n -> qspi_cs_n | 1 | 0.469 | 0.469 |
| ref_clk -> ref_clk | 77 | 0.361 | 0.359 |

No endpoint violates. The clock is named `lane_clk_p` in `hold.txt`, after
its pin. The worst slack of 0.359 ns is the shortest path that nextpnr's
delay model allows: one flip-flop output straight into the M input of
another, for example in seed 1

```
           hazard.fit.x3.total_held_TRELLIS_FF_Q_25/CLK
    0.479  hazard.fit.x3.total_held_TRELLIS_FF_Q_25/Q
    0.740  hazard.fit.x3_first_1_TRELLIS_FF_Q_7/M
  arrival 0.740, required 0.381 = edge 0.000 + capture clock 0.150 + hold 0.231 - common clock 0.000
```

This path was added up by hand from the SDF lines of both cells and the net.
The core clock reaches both registers at 0.150 ns (PLL output to DCC 150 ps,
DCC 0 ps, global net 0 ps). The launch register's clock to output is 329 ps
and the net is 261 ps at minimum, so the data arrive at 740 ps. The M input's
hold is 231 ps at maximum, so 381 ps are required and the slack is 359 ps, as
the script prints. The phase relations were checked by hand the same way.
For `sram_a.out_dq_TRELLIS_FF_Q_3` to the TXDATA0 input of data pin 12
(seed 1), 150 + 329 + 463 = 942 ps arrive against the capture edge 1.5 ns
before the launch plus 150 ps of insertion and zero hold, so the slack is
2.292 ns.

The reference clock reaches its DCC through fabric routing (2.249 to
2.618 ns). Without the common path credit, the first run of the script
reported three ref_clk misses of up to 8 ps that came only from taking that
shared wire at its minimum for launch and at its maximum for capture. It
also reported a 45 ps miss on a `qspi_cs_n` register that feeds itself
through one LUT, where launch and capture share the whole clock path. The
credit was added before the figures above were taken.

## Set aside

Paths between unrelated clocks are crossings of the clock plan. They were
counted by clock pair and not timed: 1,449 endpoints in either seed, with the
same pairs.

| Launch -> capture | Endpoints |
|---|---|
| acc_clk -> core_clk | 396 |
| core_clk -> acc_clk | 313 |
| ref_clk -> qspi_sck | 259 |
| lane_clk -> core_clk | 114 |
| qspi_sck -> core_clk | 90 |
| qspi_cs_n -> qspi_sck | 81 |
| sram_clk -> qspi_sck | 40 |
| core_clk -> qspi_sck | 37 |
| core_clk -> sram_clk | 27 |
| sram_clk -> core_clk | 22 |
| qspi_sck -> sram_clk | 20 |
| lane_clk -> acc_clk | 17 |
| acc_clk -> lane_clk | 15 |
| ref_clk -> sram_clk | 15 |
| ref_clk -> acc_clk, ref_clk -> core_clk | 6 each |
| PLL 1 LOCK -> ref_clk, PLL 2 LOCK -> ref_clk | 3 each |
| core_clk -> lane_clk, core_clk -> ref_clk, ref_clk -> lane_clk | 3 each |
| acc_clk -> qspi_sck, ref_clk -> qspi_cs_n | 2 each |
| lane_clk -> qspi_sck | 1 |

Also not timed: 1,362 register inputs driven by constants only, one path
between the falling and rising edges of `qspi_cs_n` (no frequency
constraint), and the enable, reset and phase inputs of both PLLs and the
lane clock DCC.

## Pins

The SDF holds little of the pin paths. Every I/O register figure is a fixed
nextpnr value, and the pad to input register path, the DELAYG and the
output buffer have no arc.

| Interface | SDF figure | Seed 1 | Seed 2 | Budget |
|---|---|---|---|---|
| lane data | pad to IDDR input, pad wire and INDD to DI only | 0.150 ns | 0.150 ns | no hold figure |
| lane clock | pad to clock buffer | 0.250 ns | 0.250 ns | no hold figure |
| SRAM outputs and drive enables | clock insertion and pad wire | 0.250 and 0.200 ns | 0.250 and 0.200 ns | |
| SRAM skew between I/O registers on sram_clk, with pad wires | | 0.050 ns | 0.050 ns | 0.15 assumed, met |
| SRAM shift, sram_clk to capture clock at the I/O registers, with pad wires | | 0.050 ns | 0.050 ns | 0.25 assumed, met |
| SRAM read data | pad wire to the I/O register | 0.050 ns | 0.050 ns | |
| quad-SPI data in to a qspi_sck register | fastest pad to register | 4.186 ns | 3.876 ns | no budget |
| quad-SPI data out from a falling qspi_sck register | clock pin to pad buffer input | 4.209 ns | 4.153 ns | no budget |
| quad-SPI enable out | clock pin to pad buffer input | 5.266 ns | 4.662 ns | no budget |

For the quad-SPI inputs the routed design needs no hold at the pins: the
data may change up to 3.704 ns (seed 1) or 3.395 ns (seed 2) before the SCK
edge reaches its pin. The lane inputs need 0.100 ns after the clock edge at
the pins by the SDF, but the SDF leaves out the DELAYG that is set to match
the clock insertion, so that figure decides nothing. Because no budget gives
a hold figure for the lane or quad-SPI pins, the script reports them as
unchecked.

## Pin budgets

`doc/clocks.rst` now has a lane capture budget and a quad-SPI budget, and
the script checks both sides of each. It was run again on the same routed
files of seeds 1 and 2, outside `flow/pnr.sh`, with its output written to a
separate folder. Each run took about 35 s and 1.1 GB. The register section
of both reports is identical to the first run.

The lane figures are equal on every lane and in both seeds, because nextpnr
writes fixed figures for the I/O wires (pad to IOLOGIC 0.050 ns, INDD to DI
0.100 ns, lane clock pad to DCCA 0.250 ns, primary network zero). Every
lane reads a DELAYG setting of 39 taps from `routed.json`.

```
lane_p[0]   39  0.150 to 0.150  0.250 to 0.250  1.445 to 1.679  1.387 to 1.737     0.566     0.673
budget, quad-SPI data in setup: NOT MET, worst margin -6.256 ns at qspi_io[2] over 170 paths
budget, quad-SPI data out setup: NOT MET, worst margin -2.831 ns at qspi_io[3] over 4 paths
budget, quad-SPI enable out setup: NOT MET, worst margin -4.165 ns at qspi_io[2] over 4 paths
budget: NOT MET, quad-SPI data in setup, quad-SPI data out setup, quad-SPI enable out setup; hold met on 102423 register endpoints (worst 0.359 ns) and on every pin budget
```

| Check, margin in ns | Before, seeds 1 and 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|
| exit code | 3 | 1 | 1 |
| register endpoints, worst hold slack | 0.359 | 0.359 | 0.359 |
| lane capture setup | no budget | 0.566 | 0.566 |
| lane capture hold | no budget | 0.673 | 0.673 |
| quad-SPI data in setup | no budget | -6.256 | -4.374 |
| quad-SPI data in hold | no budget | 11.204 | 10.895 |
| quad-SPI data out setup | no budget | -2.831 | -3.195 |
| quad-SPI data out hold | no budget | 15.871 | 15.815 |
| quad-SPI enable out setup | no budget | -4.165 | -3.774 |
| quad-SPI enable out hold | no budget | 16.939 | 16.335 |
| quad-SPI CS# setup | no budget | 1.427 | 3.679 |
| quad-SPI CS# hold | no budget | 13.886 | 12.773 |

Every hold side is met, so the pins no longer leave the verdict unchecked.
The run still fails, on the setup side of the quad-SPI budget. The data
lines reach their first registers through up to 11.8 ns of routing and
logic (seed 1, `qspi_io[2]` into `host.address_edge`), where the budget
allows 5.5 ns from the pad. The data and enable registers launch on the
falling SCK edge from the fabric, 4.2 to 6.1 ns from the SCK pad buffer to
the output pad, where the host setup allows 2.1 and 1.9 ns. The margins
depend on assumed host and board figures, but the data in side would still
miss by 2.3 ns with a host that drives its data at the falling edge itself.

The fix belongs to the quad-SPI target and the I/O shell. The data lines
would be taken into input registers of their I/O cells on the rising edge,
and the data and the drive enable launched from output and tristate
registers of the I/O cells on the falling edge. By the database figures this
leaves about 5.1 ns
on the input side and 0.8 and 0.9 ns on the output sides. The protocol logic
then sees every nibble one SCK edge later. Neither change is made here.

## Open

- The margin of 0.359 ns must cover the skew inside each primary clock,
  which the SDF gives as zero. No figure for that skew was looked up.
- The quad-SPI setup sides miss, as above, so every run fails the check
  until the target registers its pins in the I/O cells.
- The lane budget rests on assumed figures for the DELAYG tap and the
  primary network insertion, which the SDF does not give. The device data
  sheet's window for this receive interface was not read.
- By the phase formula of the clock plan, `acc_clk` (CPHASE 5 against
  CLKOP_CPHASE 3) lags `core_clk` by 4.444 ns. This does not change any
  figure here, because every core to acc path is a crossing, but the PLL
  table may have meant zero phase.
- Seeds 3 and 4 have no hold figures.
