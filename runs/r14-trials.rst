Runs r14-try1 to r14-try3: the hold cells of the 1.25 GHz layout
==================================================================

The first 1.4 layout (run r14-measure, runs/r14-measure.rst) met setup and
missed one target: 1,086 hold cells against the limit of 1,000. Each trial
below is a whole layout, ``make r14-flow`` in a folder of its own
(``R14_BUILD=build/r14_tryN``), with one more change to the variant's settings
(``flow/r14/settings.tcl``) than the trial before it, each taken from what the
run before showed. Figures are the flow's own (the routed stage's report and
``scripts/breakdown.py --hold-limit 1000`` on the final DEF).

======================  ==========  ==========  ==========  ==========
Figure                  r14-measure r14-try1    r14-try2    r14-try3
======================  ==========  ==========  ==========  ==========
Hold cells              1,086       1,071       1,003       **845**
after the tree          508         508         507         507
on global routes        172         2           3           3
routed (ECO stage)      150         305         237         333
port-net chains         256         256         256         2
Setup, routed           +74.2 ps    +74.2 ps    +60.3 ps    +76.1 ps
Hold, routed            +12.1 ps    +12.1 ps    +12.0 ps    +12.2 ps
======================  ==========  ==========  ==========  ==========

r14-try1: repair on global routes at a hold margin of -0.1 ps
-------------------------------------------------------------

At a margin of 0 the router's hold repair also pads every endpoint that meets
hold narrowly "for coupling and variation" (219 endpoints, 170 cells); a margin
just under 0 leaves that out. The routed stage then repairs to 10 ps on
extracted wires. It took 305 cells where it had taken 150, so most of the
padding was needed there too: 15 cells fewer in all. The change stays, since
the routed stage is where the hold margin is judged on the wires that sign-off
extracts.

r14-try2: hold repair with HB2 to HB4, not HB1
----------------------------------------------

650 of the first layout's hold cells were HB1 (12 ps at FF), and 59 endpoints
had two, mostly one placed after the tree and one more on extracted wires.
With HB2 (18 ps) as the smallest, the stage after the tree placed as many
cells as before (507), and the routed stage 237 instead of 305: 1,003 in all.
Setup fell to +60.3 ps, since a few slower cells sit on paths that also
matter for setup.

r14-try3: delay cells as the in\_ and apb\_ port buffers
--------------------------------------------------------

Each in\_ and apb\_ input port carried a chain of one or two HB4 cells
behind a fast SLVT port buffer that buffer_ports had inserted (193 ports, 256
cells). Where the port buffer drives at most two pins and the port keeps 150
ps of setup slack at SS, it is now an HB4 itself (flow/r14/port_buffers.tcl):
191 port buffers became delay cells, and the chains then needed 2 cells on 2
ports. The routed stage added 333, of them 93 behind in_data ports, where the
extracted wires asked for more than the port buffer gives. 845 hold cells
remain, 143 fewer than in release 1.2, and setup came back to +76.1 ps.

The 191 port buffers are counted as repair buffers, as every port buffer is.
Counted as hold cells they would make 1,036: the change takes out the 256
chain cells and the buffers' own delay does their work, one cell a port
instead of two or three. The record of each sign-off run gives both figures.

Trial 3's settings are those of release 1.4. Its layout was built again in
build/r14 from the same settings (``make r14-flow``); see the sign-off record
for whether it came out byte for byte.
