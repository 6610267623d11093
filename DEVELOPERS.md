# Working on chebec_cbf

## Build folder

Every stage writes under `build/`, which is not committed. Make it a link to a
folder on the machine's cache disk before the first build, so that databases
stay off the checkout and survive a fresh clone:

    mkdir -p /var/cache/chebec/build
    ln -sfn /var/cache/chebec/build build

Stages are redone when the content of their inputs changes, so the folder can
be kept between checkouts. A run in a second folder takes `BUILD=`, for
example `make flow BUILD=/var/cache/chebec/trial THREADS=4`.

Continuous integration (`.ci/run`) does not use this folder. It links `build/`
to a new, empty folder on every run.

## Threads

`THREADS` (8 unless given) is passed to synthesis and to every layout stage.
Keep it fixed when you compare runs, because placement and routing give the
same result only for the same thread count.
