# Kidwelly-PCON sign-off configuration
include = "signoff/pcon.limits.toml"
design = "design.json"

# The database signed off is the ECO stage's; -D stage=base times the main run's routed database ahead of the ECO
[vars]
stage = "eco"

[files]
synth = "build/flow/results/asap7/pcon/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pcon/$stage/6_final.odb"
gds = "build/flow/results/asap7/pcon/$stage/6_final.gds"

# functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/pcon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcon_shift.sdc"]

# rate buffer, sample store and infoframe store
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# scan is stitched in the layout; functional mode holds it off
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in_core", "scan_out_core", "scan_in_link", "scan_out_link"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# resets: raw pins reach only the two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through pcon_reset_sync in its own domain"

# scan shift: scan_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
modes = ["shift"]
reason = "scan_mode routes the reset pins straight to the units so that the tester controls reset in test modes"

# each domain's reset state into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_link.u_stage2", "u_reset_sync_core.u_stage2"]
reason = "level of the other domain's synchronized reset, through u_sync_link_reset and u_sync_core_reset"

# crossing FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.wr_gray_q", "u_cdc_fifo.rd_gray_q", "u_cdc_fifo.rd_bin_q[4]"]
reason = "Gray-coded FIFO pointers, one bit changes per step; synthesis merges the top Gray bit with the equal top bit of the binary read pointer"

# crossing FIFO storage
[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.entry_q"]
reason = "an entry is read only after the synchronized write pointer covers it, and is not written again until the read pointer has passed it"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_request_q", "u_cfg_sync.config_ack_q", "u_cfg_sync.config_need_q", "u_cfg_sync.status_request_q", "u_cfg_sync.status_ack_q"]
reason = "toggle handshake of the configuration and status copies"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.config_hold_q", "u_cfg_sync.status_hold_q"]
reason = "held stable while its request toggle is outstanding, and copied only after the synchronized toggle arrives"

# link-cycle count for the CTS measurement
[[crossing]]
scheme = "synchroniser"
from = ["u_audio.u_measure.link_gray_q", "u_audio.u_measure.link_count_q[1]"]
reason = "Gray-coded free-running count of clk_link cycles, sampled in the core domain; Gray bit 0 always equals count bit 1, so synthesis keeps one flop for both"

# registers that synthesis merged with an equal register or widened into one memory
[[retimed]]
registers = ["u_frl_packer.u_pattern.multiple_q*", "u_frl_packer.u_pattern.step_q[5]", "u_frl_packer.u_output.kind_here_q*", "u_frl_packer.u_output.kind_next_q*", "u_rate_buffer.target_above_q*", "u_rate_buffer.target_below_q*", "island_part*", "u_ingress.packet_kind_q*", "u_cdc_fifo.wr_bin_q[4]", "u_cdc_fifo.rd_gray_q[4]", "u_audio.u_measure.link_gray_q[0]"]
reason = "synthesis keeps one flop for registers that always hold equal values (the top bits of the FIFO's binary and Gray pointers, Gray bit 0 and count bit 1 of the link counter, the output stage's one-hot kind bits, the rate buffer's copies of the fill target plus one and less one, whose bit 0 is equal), maps the pattern's multiple table as one memory, and recodes the packet-kind state"

# a bank gate that misses the bank after a half-word step must fail the bench through its superset assertion
[[fault]]
patch = "tests/faults/bank_gate_step.patch"
fails = "bench"

# probe cases for the mutant and coverage checks, beyond the bench's twelve runs: a new hwidth applied by the wrap
# right before a line group, an underflow that meets the next line group, and frames that fill the crossing FIFO to
# its last entry, and a tx_ready hold of 1,500 core cycles across a line start. The bench opens tests/probes through its case folder, written by model/gen_probe_cases.py.
# tx_ready holds of 2,000 core cycles and at the interface's bound, which keep two line groups waiting, and one
# beyond the bound, which cuts the video and sets STATUS.line_overflow.
# fifo_fill_over and fifo_fill_stop send a frame early with one entry more than the core holds, a word or a stop event.
# The gap_* cases run streams with data and gap super blocks: line starts at every position of a super block, islands
# and rate changes in gap runs, the high-fill term, a tx_ready hold at the bound, holds and departures, resets, long
# lines, and a new pixel clock and htotal at a frame start.
# The start_* cases start video from a gap super block at 9 Gbit/s, after CONTROL.video_enable is set again and after
# a core reset, and read FILL_LEVEL against FILL_TARGET.
[[extra_bench]]
top = "pcon_tb"
files = ["tb/pcon_tb_pkg.sv", "tb/pcon_tb_pcs.sv", "tb/pcon_tb_east.sv", "tb/pcon_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=../probes/width_change", "+test=../probes/line_end_stall", "+test=../probes/fifo_fill",
            "+test=../probes/ready_hold_short", "+test=../probes/ready_hold", "+test=../probes/ready_hold_bound",
            "+test=../probes/ready_hold_cut", "+test=../probes/fifo_fill_over", "+test=../probes/fifo_fill_stop",
            "+test=../probes/gap_line_phase", "+test=../probes/gap_island", "+test=../probes/gap_fill_high",
            "+test=../probes/gap_hold_bound", "+test=../probes/gap_rate", "+test=../probes/gap_hold",
            "+test=../probes/gap_reset", "+test=../probes/gap_long_line", "+test=../probes/gap_msa_change",
            "+test=../probes/ready_hold_step36",
            "+test=../probes/short_pad", "+test=../probes/short_pad_tall", "+test=../probes/short_pad_wide",
            "+test=../probes/trim_target_drop", "+test=../probes/trim_hold", "+test=../probes/trim_blanking",
            # MSA changes that reach the core more than a frame ahead of the video, with and without blanking lines,
            # and one that drops the shift of N
            "+test=../probes/msa_ahead", "+test=../probes/msa_ahead_full", "+test=../probes/msa_shift_change",
            "+test=../probes/start_in_gap", "+test=../probes/start_after_enable", "+test=../probes/start_after_reset",
            # core resets that meet status copies in flight, with STATUS, AUDIO_CTS and FRL_ACTIVE read through them
            "+test=../probes/status_core_reset",
            # black words written through a tx_ready hold, and video starts that join at each parity position
            "+test=../probes/short_pad_hold", "+test=../probes/start_join_parity",
            # a stream started after a stop of one that ran off its MSA rate, whose first blanking needs a cleared mean
            "+test=../probes/trim_mean_restart",
            # MSA changes that queue in the buffer, two at once after a start on three frames and three at once
            "+test=../probes/msa_queue", "+test=../probes/msa_queue_chain",
            # eight MSA changes in a row at FILL_TARGET 320, five of them waiting at once
            "+test=../probes/msa_queue_cycle",
            # 200 changes of small formats at FILL_TARGET 1,024, over a hundred of them waiting at once
            "+test=../probes/msa_queue_many",
            # a change at every frame at the least FILL_TARGET, each frame's values arriving with its first word
            "+test=../probes/msa_queue_tight",
            # changes of one-line frames at PCS step 36 with tx_ready holds within the bound across frame starts
            "+test=../probes/msa_queue_hold",
            # tx_ready holds within the bound every few lines, whose unread words must not move the trim's fill
            "+test=../probes/trim_hold_repeat", "+test=../probes/trim_hold_band", "+test=../probes/trim_hold_random",
            # the blanking of four frames of trim_blanking's stream, 0.44% slow, trimmed by the running mean
            "+test=../probes/trim_blanking_frames"]

# power workload: the full-load run, over its steady window
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# bump feed points on M9 for the 257.040 x 144.720 um die, written by scripts/bumps.py
sources.VDD = [
  ["M9", 19.000, 21.000],
  ["M9", 19.000, 25.000],
  ["M9", 19.000, 29.000],
  ["M9", 25.000, 21.000],
  ["M9", 25.000, 25.000],
  ["M9", 25.000, 29.000],
  ["M9", 31.000, 21.000],
  ["M9", 31.000, 25.000],
  ["M9", 31.000, 29.000],
  ["M9", 69.000, 21.000],
  ["M9", 69.000, 25.000],
  ["M9", 69.000, 29.000],
  ["M9", 75.000, 21.000],
  ["M9", 75.000, 25.000],
  ["M9", 75.000, 29.000],
  ["M9", 81.000, 21.000],
  ["M9", 81.000, 25.000],
  ["M9", 81.000, 29.000],
  ["M9", 119.000, 21.000],
  ["M9", 119.000, 25.000],
  ["M9", 119.000, 29.000],
  ["M9", 125.000, 21.000],
  ["M9", 125.000, 25.000],
  ["M9", 125.000, 29.000],
  ["M9", 131.000, 21.000],
  ["M9", 131.000, 25.000],
  ["M9", 131.000, 29.000],
  ["M9", 169.000, 21.000],
  ["M9", 169.000, 25.000],
  ["M9", 169.000, 29.000],
  ["M9", 175.000, 21.000],
  ["M9", 175.000, 25.000],
  ["M9", 175.000, 29.000],
  ["M9", 181.000, 21.000],
  ["M9", 181.000, 25.000],
  ["M9", 181.000, 29.000],
  ["M9", 219.000, 21.000],
  ["M9", 219.000, 25.000],
  ["M9", 219.000, 29.000],
  ["M9", 225.000, 21.000],
  ["M9", 225.000, 25.000],
  ["M9", 225.000, 29.000],
  ["M9", 231.000, 21.000],
  ["M9", 231.000, 25.000],
  ["M9", 231.000, 29.000],
  ["M9", 19.000, 71.000],
  ["M9", 19.000, 75.000],
  ["M9", 19.000, 79.000],
  ["M9", 25.000, 71.000],
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 79.000],
  ["M9", 31.000, 71.000],
  ["M9", 31.000, 75.000],
  ["M9", 31.000, 79.000],
  ["M9", 69.000, 71.000],
  ["M9", 69.000, 75.000],
  ["M9", 69.000, 79.000],
  ["M9", 75.000, 71.000],
  ["M9", 75.000, 75.000],
  ["M9", 75.000, 79.000],
  ["M9", 81.000, 71.000],
  ["M9", 81.000, 75.000],
  ["M9", 81.000, 79.000],
  ["M9", 119.000, 71.000],
  ["M9", 119.000, 75.000],
  ["M9", 119.000, 79.000],
  ["M9", 125.000, 71.000],
  ["M9", 125.000, 75.000],
  ["M9", 125.000, 79.000],
  ["M9", 131.000, 71.000],
  ["M9", 131.000, 75.000],
  ["M9", 131.000, 79.000],
  ["M9", 169.000, 71.000],
  ["M9", 169.000, 75.000],
  ["M9", 169.000, 79.000],
  ["M9", 175.000, 71.000],
  ["M9", 175.000, 75.000],
  ["M9", 175.000, 79.000],
  ["M9", 181.000, 71.000],
  ["M9", 181.000, 75.000],
  ["M9", 181.000, 79.000],
  ["M9", 219.000, 71.000],
  ["M9", 219.000, 75.000],
  ["M9", 219.000, 79.000],
  ["M9", 225.000, 71.000],
  ["M9", 225.000, 75.000],
  ["M9", 225.000, 79.000],
  ["M9", 231.000, 71.000],
  ["M9", 231.000, 75.000],
  ["M9", 231.000, 79.000],
  ["M9", 19.000, 121.000],
  ["M9", 19.000, 125.000],
  ["M9", 19.000, 129.000],
  ["M9", 25.000, 121.000],
  ["M9", 25.000, 125.000],
  ["M9", 25.000, 129.000],
  ["M9", 31.000, 121.000],
  ["M9", 31.000, 125.000],
  ["M9", 31.000, 129.000],
  ["M9", 69.000, 121.000],
  ["M9", 69.000, 125.000],
  ["M9", 69.000, 129.000],
  ["M9", 75.000, 121.000],
  ["M9", 75.000, 125.000],
  ["M9", 75.000, 129.000],
  ["M9", 81.000, 121.000],
  ["M9", 81.000, 125.000],
  ["M9", 81.000, 129.000],
  ["M9", 119.000, 121.000],
  ["M9", 119.000, 125.000],
  ["M9", 119.000, 129.000],
  ["M9", 125.000, 121.000],
  ["M9", 125.000, 125.000],
  ["M9", 125.000, 129.000],
  ["M9", 131.000, 121.000],
  ["M9", 131.000, 125.000],
  ["M9", 131.000, 129.000],
  ["M9", 169.000, 121.000],
  ["M9", 169.000, 125.000],
  ["M9", 169.000, 129.000],
  ["M9", 175.000, 121.000],
  ["M9", 175.000, 125.000],
  ["M9", 175.000, 129.000],
  ["M9", 181.000, 121.000],
  ["M9", 181.000, 125.000],
  ["M9", 181.000, 129.000],
  ["M9", 219.000, 121.000],
  ["M9", 219.000, 125.000],
  ["M9", 219.000, 129.000],
  ["M9", 225.000, 121.000],
  ["M9", 225.000, 125.000],
  ["M9", 225.000, 129.000],
  ["M9", 231.000, 121.000],
  ["M9", 231.000, 125.000],
  ["M9", 231.000, 129.000],
]
sources.VSS = [
  ["M9", 44.000, 21.000],
  ["M9", 44.000, 25.000],
  ["M9", 44.000, 29.000],
  ["M9", 50.000, 21.000],
  ["M9", 50.000, 25.000],
  ["M9", 50.000, 29.000],
  ["M9", 56.000, 21.000],
  ["M9", 56.000, 25.000],
  ["M9", 56.000, 29.000],
  ["M9", 94.000, 21.000],
  ["M9", 94.000, 25.000],
  ["M9", 94.000, 29.000],
  ["M9", 100.000, 21.000],
  ["M9", 100.000, 25.000],
  ["M9", 100.000, 29.000],
  ["M9", 106.000, 21.000],
  ["M9", 106.000, 25.000],
  ["M9", 106.000, 29.000],
  ["M9", 144.000, 21.000],
  ["M9", 144.000, 25.000],
  ["M9", 144.000, 29.000],
  ["M9", 150.000, 21.000],
  ["M9", 150.000, 25.000],
  ["M9", 150.000, 29.000],
  ["M9", 156.000, 21.000],
  ["M9", 156.000, 25.000],
  ["M9", 156.000, 29.000],
  ["M9", 194.000, 21.000],
  ["M9", 194.000, 25.000],
  ["M9", 194.000, 29.000],
  ["M9", 200.000, 21.000],
  ["M9", 200.000, 25.000],
  ["M9", 200.000, 29.000],
  ["M9", 206.000, 21.000],
  ["M9", 206.000, 25.000],
  ["M9", 206.000, 29.000],
  ["M9", 44.000, 71.000],
  ["M9", 44.000, 75.000],
  ["M9", 44.000, 79.000],
  ["M9", 50.000, 71.000],
  ["M9", 50.000, 75.000],
  ["M9", 50.000, 79.000],
  ["M9", 56.000, 71.000],
  ["M9", 56.000, 75.000],
  ["M9", 56.000, 79.000],
  ["M9", 94.000, 71.000],
  ["M9", 94.000, 75.000],
  ["M9", 94.000, 79.000],
  ["M9", 100.000, 71.000],
  ["M9", 100.000, 75.000],
  ["M9", 100.000, 79.000],
  ["M9", 106.000, 71.000],
  ["M9", 106.000, 75.000],
  ["M9", 106.000, 79.000],
  ["M9", 144.000, 71.000],
  ["M9", 144.000, 75.000],
  ["M9", 144.000, 79.000],
  ["M9", 150.000, 71.000],
  ["M9", 150.000, 75.000],
  ["M9", 150.000, 79.000],
  ["M9", 156.000, 71.000],
  ["M9", 156.000, 75.000],
  ["M9", 156.000, 79.000],
  ["M9", 194.000, 71.000],
  ["M9", 194.000, 75.000],
  ["M9", 194.000, 79.000],
  ["M9", 200.000, 71.000],
  ["M9", 200.000, 75.000],
  ["M9", 200.000, 79.000],
  ["M9", 206.000, 71.000],
  ["M9", 206.000, 75.000],
  ["M9", 206.000, 79.000],
  ["M9", 44.000, 121.000],
  ["M9", 44.000, 125.000],
  ["M9", 44.000, 129.000],
  ["M9", 50.000, 121.000],
  ["M9", 50.000, 125.000],
  ["M9", 50.000, 129.000],
  ["M9", 56.000, 121.000],
  ["M9", 56.000, 125.000],
  ["M9", 56.000, 129.000],
  ["M9", 94.000, 121.000],
  ["M9", 94.000, 125.000],
  ["M9", 94.000, 129.000],
  ["M9", 100.000, 121.000],
  ["M9", 100.000, 125.000],
  ["M9", 100.000, 129.000],
  ["M9", 106.000, 121.000],
  ["M9", 106.000, 125.000],
  ["M9", 106.000, 129.000],
  ["M9", 144.000, 121.000],
  ["M9", 144.000, 125.000],
  ["M9", 144.000, 129.000],
  ["M9", 150.000, 121.000],
  ["M9", 150.000, 125.000],
  ["M9", 150.000, 129.000],
  ["M9", 156.000, 121.000],
  ["M9", 156.000, 125.000],
  ["M9", 156.000, 129.000],
  ["M9", 194.000, 121.000],
  ["M9", 194.000, 125.000],
  ["M9", 194.000, 129.000],
  ["M9", 200.000, 121.000],
  ["M9", 200.000, 125.000],
  ["M9", 200.000, 129.000],
  ["M9", 206.000, 121.000],
  ["M9", 206.000, 125.000],
  ["M9", 206.000, 129.000],
]
