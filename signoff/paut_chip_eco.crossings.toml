# Clock-domain crossings that the configuration read-back adds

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
