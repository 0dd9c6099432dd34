Lomnica-ibcref
==============

Lomnica-ibcref is the intra-block-copy and palette reference store of one
HEVC-SCC encode core. It keeps the reconstructed samples of the current picture
losslessly compressed in 13 SRAM macros, a window of up to 16 CTUs, and returns
the 8x8 luma block and two 5x5 chroma windows at any resident position a fixed
number of cycles after the request. It is one flat block on ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   pin_order
   readback
   verification
   models
   flow
   design_review
