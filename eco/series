# Order in which make applies the revision 1 patches
saturation.rtl.patch
saturation.test.patch
report_slot.rtl.patch
report_slot.test.patch
