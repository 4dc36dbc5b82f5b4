# Register arrays become flops here, ahead of the memory passes that would merge their words into
# wide ones, so that every flop keeps the name of its array element.
memory_collect
memory_map
