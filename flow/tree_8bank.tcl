# CLOCK GATE CLUSTERS
# The tree builder clusters the clock gates in groups of up to four over as much as 67 um and
# lets one leaf buffer and its delay buffers serve each group, whatever the latencies behind the
# gates. In run 8bank-full that left the registers 106 ps apart after the tree (363 to 469 ps at
# SS), with identical record queue branches 50 ps apart, and balancing then took 2,071 buffers.
# Groups of at most 20 um let each gate's branch be balanced near its own sinks.
set_cts_config -macro_clustering_size 4 -macro_clustering_max_diameter 20

source [file dirname [info script]]/tree.tcl
