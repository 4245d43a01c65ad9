# Start of revision c1: the c0 routed DEF and the thread count of its
# layout stages. Written by make REV=c1 eco-record.
num_cores  8
def_sha256 b1b63d4856db752642c7239afa8be2d50138a0a8103afa64b5e95729bb32eef5
