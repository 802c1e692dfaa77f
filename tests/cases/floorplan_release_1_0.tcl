# the core of release 1.0, 597 rows by 4695 sites (2253.60 x 2256.66 um), under the gated design
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [$core xMin]
set bottom [$core yMin]
$block setCoreArea [odb::new_Rect $left $bottom [expr {$left + 4695 * 480}] [expr {$bottom + 597 * 3780}]]
