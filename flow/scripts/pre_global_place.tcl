# Before global placement

# Keep scan_en out of the timing-driven placer's buffering, which stops on its
# net of 3,300 loads spread over the die and the slices (RSZ-2008). The net is
# released, with a port buffer, after global placement.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set_dont_touch [get_nets [$scan_enable getName]]
