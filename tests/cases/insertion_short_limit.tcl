# a partition limit that no clock tree of the partition can meet
set partition_limit 100
