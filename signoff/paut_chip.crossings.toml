# Clock-domain crossings and asynchronous inputs of paut_chip

# test modes first: scan bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode each reset synchronizer is bypassed, so the tester drives every flop's reset from the pin while the clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the chip reset asserts at once and is released through a two-flop synchronizer in the core and in the link domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the JTAG reset clears the TAP asynchronously and is released with TMS high, held high for at least one TCK rising edge after, so every TAP register outside its synchronizers keeps its reset value at any TCK edge near the release and the TAP stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["trigger"]
to = ["u_core.u_shot.u_trigger_sync.meta_q"]
reason = "the shot trigger is asynchronous and passes a two-flop synchronizer before its edge is detected"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.u_fifo.write_gray_q", "u_core.u_link_rx.u_fifo.read_gray_q"]
reason = "the link FIFO's Gray-coded pointers cross between link_clk and clk through one two-flop synchronizer a bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.u_fifo.g_entry[*].data_q"]
reason = "a FIFO entry is read only after the synchronized write pointer shows it written, and is not written again before the synchronized read pointer shows it read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.request_q"]
reason = "the memory test request is a level from the TAP, synchronized into clk with both flops resetting to 1"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tap.select_q"]
reason = "the SRAM select word is held still while the request is high, and the controller samples it only on the synchronized rising edge of the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.busy_q", "u_core.u_mbist.done_q", "u_core.u_mbist.fail_q", "u_core.u_mbist.fail_map_q"]
reason = "the memory test status crosses to tck bit by bit through two-flop synchronizers; fail and the fail map are set before done and then hold until the next run, so a capture that sees done sees them settled"

# configuration read-back
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.read_request_q"]
reason = "the read-back request is a toggle from the TAP, synchronized into clk by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tap.read_number_q"]
reason = "the register number is held from the request's toggle to the next toggle, and the snapshot takes it only under the clock gate that the synchronized toggle opens"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_readback.acknowledge_q"]
reason = "the read-back acknowledge is a toggle from the core, synchronized into tck by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_readback.number_q", "u_core.u_readback.value_q"]
reason = "the snapshot loads in the same edge as the acknowledge flips, and the TAP captures it only while the synchronized acknowledge equals the request, which gates the captured bits"
