.PHONY: test selftest control

test:
	./run.sh test

selftest:
	./run.sh selftest

control:
	./run.sh control
