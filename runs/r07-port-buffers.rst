r07: port buffers kept through repair
=====================================

Sign-off's electrical check on r06 failed one item, ``port_buffers`` on ``trst_n``: timing
repair had removed the buffer that ``buffer_ports`` put at the port, so the port drove the
TAP flops' reset pins directly. The placement stage now marks every buffer that
``buffer_ports`` adds as not to be touched. r07 reran the flow from synthesis of the same
RTL in a build folder of its own (``make BUILD=build/r07 route-check final views
equiv``).

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - routed setup WNS at SS (ps)
     - +15.0
     - +15.6
   * - routed hold WNS at FF (ps)
     - +7.2
     - +8.3
   * - global-route overflow (tracks)
     - 4
     - 1
   * - router violations
     - 0
     - 0
   * - cells after routing
     - 88,780
     - 90,187
   * - utilization, SLVT share
     - 73.8%, 5.5%
     - 74.6%, 5.0%
   * - clk port registers at SS: mean, spread (ps)
     - 238.1, 42.3
     - 226.9, 27.8
   * - equivalence with the RTL
     - EQUIVALENT
     - EQUIVALENT

Sign-off on r07, run by check (``--only structure`` and ``--only
slack,clocks,electrical,routing,placement -D build=build/r07``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - pass, 7 of 7, with the scan lockup latches listed as allowed latches (the whole run
       on r06 had failed on them alone)
   * - electrical
     - pass, 31 of 31: every switching port has its buffer again
   * - slack
     - pass, 105 of 105: setup, hold and the other checks in all five modes at SS and FF
       with extracted parasitics and 5% OCV
   * - routing
     - pass, 6 of 6
   * - placement
     - pass, 4 of 4
   * - clocks
     - not finished when the session ended
