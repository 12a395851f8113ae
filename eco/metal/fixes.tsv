net	rule	reason
reset_tree_*	double_spacing	both reset trees, from each buffer to its reset pins, since a coupled glitch on an asynchronous reset clears flops without a clock edge
u_core_reset.release_stages\[1\]	double_spacing	core reset synchronizer output, into the scan bypass mux
_018260_	double_spacing	core reset bypass mux output, into the buffers ahead of the tree
net117836	double_spacing	core reset, between the two buffers ahead of the tree
_019070_	double_spacing	core reset tree root
u_ring_reset.release_stages\[1\]	double_spacing	ring reset synchronizer output, into the scan bypass mux
_018249_	double_spacing	ring reset tree root, from the bypass mux
