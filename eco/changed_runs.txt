# Runs whose port traces in the ECO revision may differ from the base
# revision's RTL on the same bench, one a line: the run's name as sign-off
# gives it, then what the walker issue limit changes in it.
#
# run                 reason
test=shared           the walks after the mask and range writes of the shared-range case run under core traffic, so the limit and the walker's held row writes move its back-invalidation snoops and the cores' responses
test=walker           the walks under random traffic from every core are limited to one slot in four, so responses and the end of each walk (WALK_STATUS) move
test=ecc              the recall of a lost tag entry is a tracker entry that the walker owns, so its completion and row write take walker slots, with the empty slot after the grant and the held write
test=compack          the walk that removes the shared line of the R20 case runs while core requests wait, so its back-invalidation snoop and the end of the walk move
