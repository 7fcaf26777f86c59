# The router tool's tree builder spends skew on data paths unless it is
# bounded, and the port registers must stay within 30 ps of the mean.
set cts_tool_options {-max_skew 25}
