# Stand-in tests for tests/ctest_listed: a known miss, a test that fails
# only when a bug is planted, and one that always passes
cmake_minimum_required(VERSION 3.16)
project(ctest_listed NONE)
enable_testing()
add_test(NAME known_miss COMMAND sh -c "test -n \"$LISTED_PASSES\"")
add_test(NAME other COMMAND sh -c "test -z \"$PLANT_FAILURE\"")
add_test(NAME another COMMAND true)
