ECOs of earlier releases
========================

Releases 1.1 and 1.3 were made as ECOs on a frozen top. Their scripts,
patches and sign-off configurations are kept here as they ran. The main line
neither builds nor runs them, since the layouts that they change are built
only from their own release commits, where these files sit in ``eco/``,
``signoff/``, ``designs/`` and ``tests/cases/`` and the Makefile includes
``eco/eco.mk``.

.. list-table::
   :header-rows: 1

   * - folder
     - release
     - runs at commit
     - change
   * - ``release_1_1``
     - 1.1
     - ``f731c3f``
     - ``CHn_CFG`` reload after either reset, 17 cells added and 46 nets
       rerouted on the 1.0 top
   * - ``release_1_3``
     - 1.3
     - ``619848e``
     - ``CHn_STATUS`` load pending flag and revision, metal-only on the
       1.2 top's spare cells (58 used, 108 nets rerouted on M1 to M5)

At either commit, ``make signoff`` in a clean checkout rebuilds the frozen
top, applies the ECO and signs it off, as the release list in the README
gives. The synthesis and equivalence lines of the patched copy are in that
commit's ``tools/tools.mk``.
