// Logic cells of the yosys ECP5 simulation library, without its DP16KD, which declares parameters only
`include "common_sim.vh"
`include "ccu2c_sim.vh"
