rebuild-1: release 1.2 and 1.2.1 from the sources that also build prbx96
=========================================================================

The RTL, the synthesis script, the flow and the constraints now also build the derivative prbx96. Release 1.2 must
still build byte for byte, because release 1.2.1's ECO names cells and spares of route-11's layout. We rebuilt from
the working tree of each change, in build folders of their own, and compared with the build of signoff-11 (commit
e100eb6), whose final DEF is route-11's.

=========================================================  ==============  =====================================
Build                                                      Compared file   Result
=========================================================  ==============  =====================================
synthesis of prbx, RTL with the PRBX96 and                 synth/prbx.v    equal (commit 430cf97)
PRBX_CLEAR_ON_READ branches
synthesis of the ECO's copy with the new eco/rtl.patch     eco/synth       equal (430cf97)
synthesis of the ECO's copy with PRBX_CLEAR_ON_READ        eco/synth       equal (tried, not used)
defined and no patch
flow of prbx to the final DEF after the placement          9_final.def     equal, and every stage's DEF, the
changes (DESIGN, outline switch, spare step, SDC                           routed netlist, spares.txt and
pattern)                                                                   scan_chains.txt (commit 65d0524)
flow of prbx after the back end's and the checks'          9_final.def     equal, and every earlier DEF and
changes                                                                    netlist; own checks and views 13 of
                                                                           13 as before (commit 9eb26c9)
flow of prbx after the regfile's strap rule                9_final.def     equal (commit 41e8b43)
=========================================================  ==============  =====================================

The SDC now selects the typical-only macros as ``*/fakeregfile_*``, which matches the same cell in prbx; the
stamps saw the new text and ran every stage again, and the result was unchanged.

Release 1.2.1's patch to the RTL could not stay as it was, since the code it adds now stands in the RTL under
``PRBX_CLEAR_ON_READ``. The new patch only removes the macro's guards in the ECO's copy, so the copy's text after
preprocessing is the former patched text; its synthesis is byte for byte signoff-11's, and so are the ECO stage's
edits but for their header line (the moves table). The ECO's route and sign-off were not run on these commits.
