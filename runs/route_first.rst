First routed passes and the GDS
===============================

The run of 05:48 took the design from synthesis through detailed routing in
about two minutes with no router violation. Setup met by 48.7 ps at the slow
corner after extraction, hold by 11.5 ps at the fast corner.

Sign-off on the routed DEF of that run failed ``electrical`` on three
``ch_data`` ports that had no buffer. Every port is now buffered in
placement, and the scan ports get a buffer when the chains are stitched.

The first GDS failed ``drc`` on the maximum-width rules of M6 and M7 and on
V7 enclosure (M6.W.2, M7.W.2, V7.M7.EN.1) at the power via stacks under the
1.6 um M8 and M9 straps. The stacks are now at most four cuts across.

Sign-off also read the core from the rows, which ended below the M8 band
over the macro row, and gave 101.8% utilization. One blocked row at the top
of the pocket now marks the core's true north edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed cells
     - Setup WNS (ps)
     - Hold slow / fast (ps)
     - Router markers
     - Sign-off checks run
   * - 05:48
     - 97,500
     - +48.7
     - +23.5 / +11.5
     - 0
     - timing group pass, electrical fail (port buffers)
   * - 06:58
     - 103,163
     - +14.9
     - +20.1 / +11.7
     - 0
     - drc pass after the via fix, lvs pass, timing pass (setup +19.1 ps)
