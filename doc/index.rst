Ramona-MAC
==========

Ramona-MAC is an INT8 multiply-accumulate array with online column self-test,
built as an ASAP7 hard macro for an ASIL-D vision accelerator. Eight tiles of
eight MAC lanes carry seven logical columns at 1.066 GHz, and the eighth
column is tested online while the others work.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
