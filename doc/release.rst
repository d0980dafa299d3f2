Release 1.0
===========

Release 1.0 of the memory key validation block takes its figures from
commit 3c063e7. Later commits change only the documents, the run records
and the reason text of the open pending row. The release holds
the RTL of the lane and the top, the testbench and its models, the flow
that builds both levels from synthesis to GDS, the sign-off
configurations with their limits, and the documents. The hand-off views
are not committed. You build them with ``make handoff``, as
`Hand-off views`_ describes.

The release is not signed off. Every check of the lane passes, and every
check of the top passes except one open item, clock slew at TT.

Contents
--------

======================  ========================================================
Part                    Where
======================  ========================================================
RTL                     ``rtl/``, listed in ``rtl/files.txt``
testbench and models    ``tb/``, ``model/``
flow                    ``flow/``, run by ``make`` targets named in ``flow/flow.mk``
sign-off configuration  ``signoff/``, with the limits and the pending rows
own checks              ``scripts/``, run by ``make own-checks``
documents               ``doc/``, and the runs in ``runs/``
======================  ========================================================

The top's flow ends with a path ECO stage after the timing ECO. It
removes chains of wire buffers on paths near a setup miss, sizes up their
drivers and every driver over its slew limit, and routes only the changed
nets again (``runs/top-eco-3.rst``).

Sign-off
--------

========================  ==========  ==============================================
Run                       Commit      Result
========================  ==========  ==============================================
lane-signoff-11           eb6a277     SIGNOFF PASS, 29 checks, lock compared
top-signoff-4             88138c4     every check passes except the clock slew at TT;
                                      two pending rows that no longer failed and the
                                      recorded setup figure were then corrected
closing ``make signoff``  3c063e7     lane SIGNOFF PASS (29 checks); top SIGNOFF OPEN,
                                      29 checks passed, open on clocks; own
                                      checks 12 of 12 pass
========================  ==========  ==============================================

The closing ``make signoff`` ran in a fresh clone of the repository
beside the sign-off limits, so the lock was compared. Its build folder
held the stage outputs of the runs named below, and each stage's stamp
(a hash of its command and of the content of its inputs) matched that
commit's files, so no flow stage ran again. The run then signed off the
lane and the top and ran the own checks.

The figures of the release are those of the closing run. The README's
table gives each target against its figure.

Open item
---------

==================  ==================================================================
Pending row         Figure and reason
==================  ==================================================================
mkv_top:clocks:*    clock slew at TT 64 ps against 60 ps on 19 of 14,401 clock pins,
                    worst ``g_lane[2].u_result_buffer.entry[416]_reg/CLK``, in both
                    modes. Three gated leaves, one of lane 1's queue and one each
                    of lane 2's and lane 3's result buffers, drive 16 sinks each
                    from a buffer 35 to 38 um from their centre, and the slew
                    comes from that wire.
==================  ==================================================================

Three attempts missed the limit. Leaves of more than 16 sinks were split,
which brought the pins over the limit from 82 to 19. A BUFx24 in place of
each leaf's BUFx12 left them over. Leaf buffers moved to the centre of
their sinks in the ECO broke pin access at the registers. The fix belongs
to the top's clock stage, which must place each leaf buffer at the
centre of its sinks.

What was not run
----------------

- The top was not rebuilt from an empty folder in one run. Its stages
  from scan insertion to the timing ECO ran on the flow of commit eb6a277
  (top-route-11), and the path ECO, final and GDS stages on the flow of
  88138c4. The flow files that those stages read are unchanged in
  3c063e7, as their stamps show. The lane was rebuilt from an empty
  folder on eb6a277, byte for byte the same as before (lane-route-13).
- Sign-off's DRC ran its deck on 137 of the top's 682 windows, as the
  command chooses them. Its LVS traces the metal and vias of the GDS to the
  cells' pins and extracts no device, because ASAP7 has no LVS deck.
- The SRAM macros have typical-only timing views and no power views, so
  paths through them and the power and IR drop figures are estimates.
- No silicon exists. Every figure comes from the runs named in
  ``runs/index.rst``.

Hand-off views
--------------

``make handoff`` copies and extracts the views that integration reads
into ``build/handoff/``, and lists their checksums in ``SHA256SUMS``.
``doc/integration.rst`` lists each file. In the fresh clone of the
closing run, the target found every stage up to date and wrote its 17
files in under three minutes.
