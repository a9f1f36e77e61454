# Bad input of the lane views check (make test-check-lane-views): the first
# value of the first timing table in the SS view gains a leading 9
0,/values("[0-9]/s/values("\([0-9]\)/values("9\1/
