# Synthesis hook on the elaborated design

# Register arrays to flops
# The small arrays (age, block and order matrices, ring counts, error counters) become one flop per
# element bit here, under their RTL index. Left to the memory passes, they are widened into longer
# words whose bit names belong to other elements, so the sign-off rtl check pairs them wrongly.
memory_collect
memory_map
