include = ["signoff/reloc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# The timing audit behind clocks, sdc, constrained and exceptions took 134 minutes on a quiet
# machine and passed its 180-minute limit at patience 3 with other jobs running.
patience = 5

# An earlier stage can be judged with -D layout=5_2_route, for the checks that need no GDS.
[vars]
layout = "6_final"

[files]
synth = "build/reloc/1_synth.v"
def = "build/reloc/$layout.def"
gds = "build/reloc/$layout.gds"

# The derived seven-metal technology, made at build time, and the kit's cells.
[platform]
lef = ["build/tech/asap7_m7/lef/asap7_tech_7m.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/reloc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reloc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after the floorplan; functional mode holds scan_en and test_mode low"

# PORTS OUTSIDE THE LOCKED BUDGETS
# Every port has a driver, a load and a delay in both modes. In func the scan ports get 40% of the
# core period; in shift the functional ports keep their func budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3636]
output_ns = [0.0, 0.3636]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "h*_bi*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "apb_irq"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

# CLOCK-DOMAIN CROSSINGS
# The APB slave and the register file exchange one request and one acknowledge, each through a
# two-stage synchronizer; the command and the answer are held steady while they cross.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.core_ack", "u_regs.core_alive", "u_regs.irq"]
reason = "APB request and core acknowledge of the four-phase handshake, the core-alive level and the interrupt level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_strobe", "u_apb.req_wdata", "u_apb.req_addr"]
reason = "the APB command is held from before the request rises until the acknowledge returns; the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_err", "u_regs.core_rdata"]
reason = "the core's answer has no reset and is held from before the acknowledge rises until the request falls, across a core reset too, since after a reset the core takes no request until it has seen the request low; the APB side captures it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "asynchronous assertion, release through the APB reset synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the slave starts a transfer on psel and decodes word addresses; penable and the byte offset carry nothing for it (doc/interface.rst, APB)"

[[allow]]
what = "unread_input"
names = ["h0_rwd_poison", "h1_rwd_poison", "h2_rwd_poison", "h3_rwd_poison"]
reason = "the media links carry no poison, so write data is stored as sent (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["h0_req_meta_field", "h1_req_meta_field", "h2_req_meta_field", "h3_req_meta_field"]
reason = "a read's kind follows from its snoop type and meta value; the Req meta field changes nothing (doc/interface.rst)"

[[allow]]
what = "constant_output"
names = ["h0_ndr_meta_value", "h1_ndr_meta_value", "h2_ndr_meta_value", "h3_ndr_meta_value"]
reason = "NDR Cmp carries no meta state and always sends 0 (doc/interface.rst)"

# The directed runs of review findings S-1, S-3, S-4, R3-1, R3-5 and R5-2 to R5-5, of released
# requests' bank reads, of the order of a bank's queue, of the RTL mends of runs/rtl_mends.rst and
# of the capacity claim, beyond the twelve runs that design.json's bench may hold. They run on the
# same bench and top as the others (tb/runs.txt lists all 37).
[[extra_bench]]
top = "reloc_tb"
files = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/INVx1_ASAP7_75t_R.v", "tb/models/AO21x1_ASAP7_75t_R.v",
         "tb/models/AND2x2_ASAP7_75t_R.v", "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v",
         "tb/reloc_tb_pkg.sv", "tb/reloc_tb_host.sv", "tb/reloc_tb_media.sv", "tb/reloc_tb_apb.sv", "tb/reloc_tb.sv"]
plusargs = ["+test=three_conflicts +map_rotate=3", "+test=allocation_ring +map_rotate=2",
            "+test=retired_write_back +map_rotate=1", "+test=retired_pending +map_rotate=3",
            "+test=retired_copy +map_rotate=2", "+test=victim_parked +map_rotate=1",
            "+test=released_reads +map_rotate=1", "+test=released_room +map_rotate=2",
            "+test=released_banks +map_rotate=3", "+test=released_siblings +map_rotate=1",
            "+test=released_decoder +map_rotate=2", "+test=released_order +map_rotate=3",
            "+test=new_behind_stream", "+test=write_back_parked", "+test=set_contention +seed=3",
            "+test=set_contention +seed=6", "+test=set_contention +three_hosts +seed=5",
            "+test=retire_clear_busy", "+test=copy_under_load", "+test=retired_set_read",
            "+test=ready_in_reset", "+test=apb_short_reset", "+test=new_below_ten",
            "+test=copy_below_ten", "+test=copy_claim_share"]
timescale = "1ns/1ps"
