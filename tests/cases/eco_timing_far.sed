# The sign-off setup slack through the moved pins set to -0.5 ns
s/^moved_setup_wns [-0-9.]*/moved_setup_wns -0.5000/
