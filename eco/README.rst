ECOs of earlier releases
========================

Each folder holds one ECO's files as they stood at the commit of the release that it made, where they run. The
head build and CI neither include nor read them: the ECOs' changes are part of rtl/ and tb/, and the head layout
is built from the sources alone. Below each folder, a file keeps the path that it had in the repository at that
commit (``flow/scripts/``, ``scripts/``, ``signoff/``); the folder's own files stood in ``eco/NAME/``.

.. list-table::
   :header-rows: 1

   * - Folder
     - Release and change
     - Runs at commit
     - How it rebuilds there
   * - flat_irq/
     - Release 1.2: the flat-window interrupt (IRQ_STATUS and IRQ_ENABLE bit 4), a functional ECO on release
       1.1's routed design
     - 03d0b9d
     - ``make signoff`` from a clean checkout: release 1.1's flow, then the patched copy's synthesis, the ECO stage
       and sign-off on signoff/sardana_glm_flat_irq.toml
   * - config_done/
     - Release 1.4: IRQ_STATUS and IRQ_ENABLE bit 5 CONFIG_DONE and ID version byte 0x02, a change of metal alone
       on release 1.3's routed design
     - d7f3235
     - ``make signoff`` from a clean checkout: release 1.3's flow (its final DEF held to start.sha256), then the
       patched copy's synthesis, the ECO on spare cells and version pairs, and sign-off on
       signoff/sardana_glm_config_done.toml


sign-off command compares each rebuild's top-level bench with the lock of its day; no rebuild at those two commits
has been run against the present lock.

The patches were folded into the sources by commit cc5af21 (release 1.2's) and commit 82d0b86 (release 1.4's).
No rebuild at those two commits has been run against the present sign-off lock.
