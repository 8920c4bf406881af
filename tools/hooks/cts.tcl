# laypnr's tree builder trades skew for slack unless a bound is given
lappend cts_options -max_skew 40
