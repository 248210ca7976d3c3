imola-evb
=========

imola-evb is the triggered event builder of a hybrid pixel readout chip, built on IHP SG13G2 at 120 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   models
   design_review
   integration
