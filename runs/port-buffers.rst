Port buffers
============

Sign-off failed ``runs/first-route.rst`` on 19 ports that met a register or
gate with no buffer between. The stage after the tree (``flow/post_cts.tcl``)
now runs ``buffer_ports`` on every input and output before repair. It put in
200 input and 312 output buffers (BUFx3 in SLVT, which repair later swapped
down, so the layout ends with 175 SLVT cells, 0.4%). The port registers
still sit next to their pins. At SS in func the worst path is the slot
tracker's read count into the aligner's rank check (+84.7 ps), the worst
port path is llr_ready into the south output FIFO's pointers (+116.5 ps),
and the ingress inputs have +443 ps.

``signoff run --only slack,electrical,clocks`` on the final DEF:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 419 s
   PASS  slack        57 of 57 items passed, 420 s
   PASS  clocks       27 of 27 items passed, 886 s
   figures: period_ns=0.88889 setup_slack_ns=0.084683 hold_slack_ns=0.009893

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func
     - +84.7
     - +241.4
     - +305.2
     - +39.6
     - +23.0
     - +11.1
   * - shift
     - +343.7
     - +484.8
     - +558.4
     - +21.7
     - +13.5
     - +9.9
   * - capture
     - +84.7
     - +241.4
     - +305.2
     - +39.6
     - +23.0
     - +11.1

No endpoint fails, so TNS is 0 in every mode and corner. Sign-off's clock
figures: port registers at most 19.9 ps from their clock's mean arrival
(the bar is 44 ps at core_clk), clock-pin slew at most 26.6 ps at TT, and a
mean core_clk arrival of 278.4 ps at SS in func.

Before and after, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Ports without a buffer
     - Setup func SS (ps)
     - Worst hold (ps)
     - Cells
   * - first-route
     - 19
     - +67.7
     - +11.6
     - 41,988
   * - port-buffers
     - 0
     - +84.7
     - +9.9
     - 42,348

The router still leaves the 779 markers at pins of ``runs/first-route.rst``,
unchanged. ``signoff run --only routing`` on the same DEF passes all 5 items
(306 s, 374,310 um of signal wire), so sign-off's checker does not see them.
``signoff run --only lvs`` on ``final.gds`` passes all 7 items (132 s), with
the two SRAM masters taken as black boxes by their LEF pins, since the kit
ships no layout for them. Not run: DRC and every other sign-off group.
