# Register arrays become flops here, one per word and bit, because the memory
# passes of synthesis merge arrays written at fixed indices into wider words.
memory_collect
memory_map
