// the yosys ECP5 simulation library without its black-box DP16KD, which
// ecp5_netlist_cells.sv models. The make file takes TRELLIS_IO out of
// common_sim.vh for the same reason.
`include "common_sim.vh"
`include "ccu2c_sim.vh"
`include "cells_ff.vh"
`include "cells_io.vh"
