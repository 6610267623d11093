Flow and sign-off timing
========================

On the routed database of 08:50 the flow's own extracted report read
+17.6 ps of setup slack (worst path in a lane's MAC) and +20.1 ps on the
port path from ``ch_valid`` to ``u_ingest.input_data[0][35]``. Sign-off read
+2.2 ps on that port path for the same database. A flow that calls a design
closed must be closed at sign-off, so the two were compared stage by stage.

Port path, slow corner, 08:50 database
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Sign-off
   * - Reference register of the port budget (its clock arrival)
     - ``g_lane[1].u_lane.queue_record[0][216]`` (401.7 ps)
     - ``g_lane[0].u_output_slice.skid_data[296]`` (435.9 ps)
   * - Data arrival at the endpoint
     - 1,234.1 ps
     - 1,266.5 ps
   * - Capture clock at the endpoint
     - 1,302.4 ps
     - 1,316.9 ps
   * - Slack
     - +20.1 ps
     - +2.2 ps

Two causes made the flow optimistic:

- The port budgets count from the register whose clock arrival is the
  mean, picked when the constraints are read (``at_mean_arrival``). The
  flow's report read the constraints before it extracted, so it picked a
  register on bare wires that stood 34 ps before the extracted mean. Sign-off
  reads its SPEF first.
- The technology LEF gives the cut layers no resistance, so the flow's
  extraction counted every via as a short. Sign-off sets 17.2 ohm (V1 to
  V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 (V8, V9) per cut before it
  extracts, which made each clock buffer stage 5 to 13% slower there.

Both corners were extracted with the same rules file in both tools, and the
derates (5% on cells and nets, 10% on the SRAMs) and the clock propagation
were the same.

Fix
---

``flow/via_resistance.tcl`` sets the same cut resistances before every
extraction of the flow and of the project's timing scripts. The report reads
each mode's constraints again after the first extraction and extracts once
more, and the routing stage reads the constraints again on the global-route
estimate and after detailed routing, before the last repair.

Result
------

Database of the 10:56 trial (registered channel port, folded bank mux),
timed by the flow's scripts and by ``signoff run --only slack``:

.. list-table::
   :header-rows: 1

   * - Path
     - Flow
     - Sign-off
     - Difference
   * - Setup, slow corner: ``g_lane[0].u_lane.u_angle.u_psi_im_top_gain.high_reg[0]``
       to ``v_im[1][17]`` (sign-off's worst)
     - +13.8 ps
     - +18.3 ps
     - flow 4.5 ps pessimistic
   * - Hold, fast corner: ``ch_data[132]`` to ``u_ingest.port_data[132]``
       (sign-off's worst)
     - +12.8 ps
     - +8.4 ps
     - flow 4.4 ps optimistic

Stage by stage, sign-off's clock arrivals on the setup path stand about
17 ps later than the flow's at both launch and capture, so they cancel, and
the flow's data path is 4.7 ps slower. The flow's own margins cover what is
left: setup is repaired to 0 ps of slack with the flow reading pessimistic,
and hold is repaired to 10 ps at global routing and 5 ps after detailed
routing, above the 4.4 ps by which the flow reads hold optimistic.

The report of the 10:56 trial itself was written before the report script
changed, so its summary (+32.5 ps) is not comparable. The flow numbers above
come from the present scripts on that database.
