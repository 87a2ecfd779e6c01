# Wire resistance and capacitance per micron that placement estimates give to clock nets.
# The platform's figure (2.49e-3 kOhm/um) is about three times what extraction gives the tree's
# double-width Metal4 and Metal5 wires. The values here are the means over the fifteen longest
# clock nets above the leaf buffers in 6_1_fill.spef of run 2026-12-23-routed (0.73 Ohm/um,
# 0.12 fF/um); the capacitance is kept at the platform's figure, since the leaf nets, which this
# setting covers too, run on Metal2 and Metal3 at single width.
# flow_source_rc scales the capacitance to each corner of the session.
set_wire_rc -clock -resistance 7.3e-4 -capacitance 1.44812e-4
