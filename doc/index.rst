chebec_cbf
==========

chebec_cbf is the compressed beamforming feedback engine of a Wi-Fi 7 2x2
client chip, closed as one flat ASAP7 hard macro at 1.11 GHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   ingest
   math_stage
   angle_engine
   report_path
   verification
   design_review
   integration
   release
