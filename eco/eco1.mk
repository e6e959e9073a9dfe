ECO1_SOURCE := build/eco1/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-source

# released sources, copied and patched
eco1-source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	tar -c --exclude=__pycache__ rtl model tb tests doc flow/constraints design.json | tar -x -C $(ECO1_SOURCE)
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO1_SOURCE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
