# laypnr's tree builder trades skew for slack unless a bound is given
lappend cts_options -max_skew 40

# laypnr builds a latency set on a clock pin as skew on purpose, which gives the register files their lead
lappend cts_options -latency_as_skew
