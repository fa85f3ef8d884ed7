Anchoveta-DIR
=============

Anchoveta-DIR is the directory and shared-cache cluster of 16 cores, with
coherence that software can switch off for address ranges. It is built in ASAP7
for 900 MHz at the slow corner, as a top with eight placed copies of one
hardened slice. Start with the specification, and use the interface document
when you build a testbench or a core-side agent. The verification and protocol
model documents say what has been checked and how.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   verification
   protocol_models
