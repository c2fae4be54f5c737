# A clock pin window narrower than the wire between the top's leaf buffer and
# the partition's first clock buffer.
set limit(clock_pin) 0.0001
