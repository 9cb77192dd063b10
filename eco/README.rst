Revision B patches
==================

The late change (*Machakos-CUC late change (revision B)*) is kept as one unified diff for each source
tree: rtl.patch, model.patch and tb.patch. ``make eco_sources`` copies rtl/,
model/ and tb/ to build/cuc_eco/src/ and applies them there with
``patch -p1``. They apply the same way from the repository root.

The patches are not edited by hand. ``make eco_edit`` makes an editable copy
of revision B in build/cuc_eco/edit/, and after the edits ``make
eco_patches`` writes the patches again as the difference between the frozen
trees and that copy.
