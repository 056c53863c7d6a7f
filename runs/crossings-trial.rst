Run crossings-trial: first look at the crossing and structure checks
====================================================================

``signoff run --only crossings,structure`` on the netlist of run place-ci (synthesis of commit
eb1cd3b, placed database), with a scratch copy of the configuration that points ``files`` at
those two databases. The project's configuration lists no ``[[crossing]]`` yet, so every crossing
came out unlisted, and the tool wrote drafts.

What it found, beyond the plain listing:

* The drafts group the synchronizers as expected: the stop requests, the FIFO's Gray pointers, the
  configuration copies' request and acknowledge, the restart handshake, the status Gray counts and
  WARMUP_DONE (scheme synchroniser), and the three resets into their reset synchronizers (scheme
  reset).
* The FIFO words into ``u_history.write_data_q`` and the configuration bundles
  (``u_cfg_cdc_*.hold_q`` to ``dst_shadow``) need the scheme qualified, with their synchronizer
  named.
* ``u_cfg_cdc_core.u_reload_sync.stage1_q`` (and its ing twin) receives two foreign signals,
  ``armed_q`` and ``dst_reload``: the reload request that crosses back to cfg_clk is formed by
  logic ahead of the synchronizer. A synchronizer's first stage must take one register's output,
  so the request needs a register of its own on the destination branch. The request now leaves
  from its own register (``reload_request_q``); the bench's twelve runs, the four-state check and
  the mutants (13 of 20 in the control draw, as before) pass on that RTL.
* ``u_cfg_cdc_*.hold_reload_q`` (cfg_clk) drives ``dst_reload`` directly: the reload mark travels
  with the held bundle and must be listed with it as qualified data.
* Structure: the scan ports are a constant output (``scan_out``) and unread inputs (``scan_en``,
  ``scan_in``) until the chains are stitched; they go under ``[[allow]]`` only for as long as that
  holds.

Second pass. The RTL with the registered reload request was synthesized again (ORFS variant
xtrial, synthesis only), and the crossings check was run on that netlist with the entries now in
``signoff/rsmp.toml``::

  PASS  crossings    14 of 14 items passed, 39 s
        note: listed with a reason, and not verified: other/core_rst_n
        note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

The check has still to run on a routed layout's final netlist.
