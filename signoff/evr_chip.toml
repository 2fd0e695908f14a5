include = "signoff/evr_chip.limits.toml"
design = "design.json"

# results folder, which a check of an intermediate database names with -D
[vars]
results = "build/evr_chip"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# pad Liberty beside the kit's cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/evr_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/evr_chip_shift.sdc"]

[timing]
max_delay_ns = 20.0

# board load on the output pads
[[timing.macro_pin]]
name = ["pad_out_data_*/pad", "pad_out_clk*/pad", "pad_out_valid*/pad", "pad_ring_dout*/pad", "pad_busy*/pad", "pad_error*/pad"]
reason = "The 10 pF board load is above the output pad's own capacitance and transition limits but within the range of its delay and transition tables (design review R6)."

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
reason = "The flow adds the scan chains and drives the core's scan outputs, which reach out_data only with test_mode high, so netlists are compared in functional use."

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches between scan-chain segments on different clock branches, open while their segment's clock is low, so that shift holds across the branches' skew."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Asynchronous chip reset, asserted at once and released through a two-flop reset synchronizer in each domain."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "With test_mode high every reset synchronizer passes rst_n straight to the registers, as the scan bypass requires, and the shift constraints time it as a tester input against core_clk."

[[crossing]]
scheme = "reset"
from = ["*u_regs*link_reset*"]
modes = ["func"]
reason = "Link soft resets assert the reset of their link's clock domain and are released through that domain's reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["*u_regs*output_reset*"]
reason = "Output-link soft reset, a 16-cycle pulse in core_clk, two-flop synchronized in out_refclk, so that it asserts and releases at a rising out_refclk edge."

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["tsync"]
reason = "Time sync from the board, two-flop synchronized in core_clk before its edge is detected."

[[crossing]]
scheme = "synchroniser"
from = ["out_hold"]
reason = "Hold-off from the acquisition FPGA, two-flop synchronized in out_refclk."

# front-end links
[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo*write_gray*"]
reason = "Gray write pointer of each hit FIFO into core_clk, one bit changing per word."

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo*read_gray*"]
reason = "Gray read pointer of each hit FIFO into its link clock, one bit changing per word."

[[crossing]]
scheme = "qualified"
from = ["*u_fifo*slot*"]
reason = "Hit FIFO words, read into core_clk only after the synchronized write pointer shows them written."

[[crossing]]
scheme = "synchroniser"
from = ["*framing_toggle*", "*lost_toggle*"]
reason = "Framing-error and lost-word events cross as one toggle per event."

[[crossing]]
scheme = "synchroniser"
from = ["*u_regs*intake_held*"]
reason = "Held state of the epoch counts, a level in core_clk, two-flop synchronized in each link clock, where it turns arriving words away as lost."

[[crossing]]
scheme = "synchroniser"
from = ["*u_regs*timebase*"]
reason = "Timebase bits 15 to 10 in Gray code, one bit changing per step, into each link clock. Synthesis may share the top bit with the binary count."

# ring
[[crossing]]
scheme = "synchroniser"
from = ["*u_ring*command_toggle*", "*u_regs*response_toggle*"]
reason = "Ring command and core response toggles, one toggle per command."

[[crossing]]
scheme = "qualified"
from = ["*u_ring*shift*", "*u_ring*command_write*", "*u_regs*response_status*", "*u_regs*gain_wdata*"]
reason = "Command fields in the ring's shift register and write flag, and the response fields in the register file, held stable from before their toggle until it is acknowledged."

# output buffer
[[crossing]]
scheme = "synchroniser"
from = ["*u_outbuf*write_gray*"]
reason = "Gray write pointer of the output buffer into out_refclk, one bit changing per record."

[[crossing]]
scheme = "synchroniser"
from = ["*u_outbuf*started_gray*", "u_core.u_outbuf.started_count[9]"]
gated_by = ["*u_outbuf*started_enable*"]
reason = "Gray count of records started on the link, into core_clk. It holds through the output-link reset until the discard count has been taken, and the gate then holds the first stage at 0 until the read side runs again. Synthesis keeps the binary count's top bit as the Gray count's top bit, since the two are equal."

[[crossing]]
scheme = "synchroniser"
from = ["*u_outbuf*read_running*"]
reason = "Read side out of reset, a level that changes only at reset."
