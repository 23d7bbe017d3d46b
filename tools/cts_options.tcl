# Clock tree builder options

# Bound the skew
# The place-and-route tool's tree builder trades skew for slack unless this bound is given, which
# spreads the port registers past the sign-off skew limit.
set tree_builder_options [list -max_skew 25]
