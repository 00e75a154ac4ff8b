  task automatic test_return_burst();
    fail("test return_burst is not written");
  endtask

