# Start of revision eco1: the drop's routed DEF and the thread count of its
# layout stages. Written by make REV=eco1 eco-record.
num_cores  8
def_sha256 a71ae31aa6a6d7683d94ab2d4e96da1e25e7c75c4628dca99c5c983f675f6827
