# cuc functional ECO on the routed database; none is applied to this revision
