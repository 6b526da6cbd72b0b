.. ---------------------------------------------------------------------------
.. README.rst : edits of earlier released layouts
.. ---------------------------------------------------------------------------

=================================
Edits of earlier released layouts
=================================

The current layout is built from RTL and takes no edit. The two edits of
earlier released layouts are kept in the folders below as they ran. Neither
the Makefile nor CI reads them. Each runs only at its release's commit, where
its files lie in ``eco/``, ``mk/eco.mk``, ``signoff/`` and ``scripts/``, and
``make signoff`` builds the edit with the frozen levels beneath it.

=============== ====================================== ======================== ==============
Folder          Edit                                   Runs at                  Base layout
=============== ====================================== ======================== ==============
``release-1.2`` functional ECO, code drift fix         ``0cb0ffe``              release 1.1
                                                       (tag ``release-1.2``)
``release-1.4`` metal-only ECO through the spare       ``07a9b7c``              release 1.3
                cells, overrun edge fault G1 and       (tag ``release-1.4``)
                metal revision bit
=============== ====================================== ======================== ==============

Each folder holds the RTL and testbench patches, the edit scripts of both
levels, the make include (``eco.mk``), the patch tool (``eco_source.py``)
and the two sign-off configurations. ``release-1.4/README.rst`` describes
that round as it stood at its release. The drift fix is in the RTL from
release 1.3 on and the overrun edge fix from release 1.5 on (run record
``release-history``).
