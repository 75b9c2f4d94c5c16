.. ----------------------------------------------------------------------------
.. index.rst : Chert-ZSA documents
.. ----------------------------------------------------------------------------

==========
Chert-ZSA
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
