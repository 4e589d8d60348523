# hank_channel constraints for its timing views

set ::timing_view 1
source constraints/hank_channel.sdc
