# registers named *_copy are replicas that share a driver's loads, and synthesis would merge them with the
# register they copy; keep on their flip-flops stops that
setattr -set keep 1 {c:$driver$*_copy*}
