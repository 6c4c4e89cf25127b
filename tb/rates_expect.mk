# The highest rate without a drop that the interface specification (Decoding rules, Throughput) and the README
# give for each class of tb/rates.mk, as the n of its idle pattern: 0 for line rate, none for a class that drops
# at every rate. The rates table fails where a class holds another rate, or drops again at a lower one. The
# rates stand apart from tb/rates.mk so that a change to them runs the table again and not the bench runs.
RATES_EXPECT ?= single:8 single_change:1 two_change_1:1 two_change_2:0 three_change_1:1 three_change_2:0 \
  empty_groups:1 empty_all:none empty_one:none empty_nested:12 empty_nested_one:6 empty_nested_two:none dense:0 \
  book:0 groups:0 nested:0 two_entry:0 two_entry_change:0 nested_one:0 nested_two:0 nested_change_one:3 \
  nested_change_two:32 nested_change_extract_one:1 nested_change_extract_two:5
