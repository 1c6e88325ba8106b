# Broken inputs for the reset X check

`ipred.sv` here is a deliberately broken stand-in for the `ipred` top, kept as a test of
`scripts/run_xcheck.sh`. Its stream controls are reset only on a `core_clk` edge, so they stay
unknown or high while `core_clk` is stopped in reset, and its `ahb_hresp` comes from a flip-flop
that no reset reaches. The stand-in takes the same route through Yosys as the RTL, and every part
of the check must fail on it, which `scripts/run_xcheck.sh --selftest` confirms. It is not a model
of the block and nothing else uses it.

`break_reset.py` does the same for a gate netlist. It writes a copy in which `RESETN` of the flops
of `u_core_reset` (its first stage and the eleven second stages of the units and gated ports) is
tied high, so the core reset no longer acts without a clock and the synchronizer starts unknown.
`scripts/run_xcheck.sh --netlist FILE --selftest` must fail every part on that copy.
