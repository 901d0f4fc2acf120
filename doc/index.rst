tully-ptr
=========

tully-ptr is a dual-end MCP strip position-time reconstructor in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   interface
   spec
   design_review
   bus_plan
   integration
