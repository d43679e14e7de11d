bedrock-modem
=============

The baseband of a 2x2 line-of-sight MIMO E-band backhaul modem on an
LFE5U-85F-8BG756, with a bit-exact C++ model. The specification comes first
and holds the system-level decisions. The interface document gives what is
seen at the ports and registers, and the unit documents give the arithmetic
and timing of each block.

.. toctree::
   :maxdepth: 2

   specification
   interface
   pins
   transmitter
   payload
   channel
   receiver
   unmixer
   dsp_rtl
   unmixer_rtl
   carrier
   converters_rtl
   fec_rtl
   eth_rtl
   host_rtl
   tx_rtl
   faults
   top_rtl
   floorplan
   top_tb
   inplace_checks
   rx_frontend_rtl
   rx_backend_rtl
   design_review
   verification
   release
