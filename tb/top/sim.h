#pragma once

#include <coroutine>
#include <cstdint>
#include <exception>
#include <functional>
#include <queue>
#include <stdexcept>
#include <string>
#include <utility>
#include <vector>

using Time = uint64_t;
constexpr Time PS = 1;
constexpr Time NS = 1000;
constexpr Time US = 1000 * NS;
constexpr Time MS = 1000 * US;
constexpr Time NEVER = UINT64_MAX;

// a fatal condition ends the scenario at once
struct Fatal : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// coroutine task, started lazily by co_await or by start()
template <typename T>
class Task;

namespace detail {

struct FinalAwaiter {
    bool await_ready() noexcept { return false; }
    template <typename Promise>
    std::coroutine_handle<> await_suspend(std::coroutine_handle<Promise> handle) noexcept {
        auto next = handle.promise().continuation;
        return next ? next : std::noop_coroutine();
    }
    void await_resume() noexcept {}
};

struct PromiseBase {
    std::coroutine_handle<> continuation;
    std::exception_ptr error;
    std::suspend_always initial_suspend() noexcept { return {}; }
    FinalAwaiter final_suspend() noexcept { return {}; }
    void unhandled_exception() { error = std::current_exception(); }
};

}  // namespace detail

template <typename T = void>
class Task {
public:
    struct promise_type : detail::PromiseBase {
        T value{};
        Task get_return_object() { return Task(std::coroutine_handle<promise_type>::from_promise(*this)); }
        void return_value(T result) { value = std::move(result); }
    };

    explicit Task(std::coroutine_handle<promise_type> handle) : handle_(handle) {}
    Task(Task&& other) noexcept : handle_(std::exchange(other.handle_, {})) {}
    Task(const Task&) = delete;
    ~Task() {
        if (handle_) handle_.destroy();
    }

    bool await_ready() { return false; }
    std::coroutine_handle<> await_suspend(std::coroutine_handle<> caller) {
        handle_.promise().continuation = caller;
        return handle_;
    }
    T await_resume() {
        if (handle_.promise().error) std::rethrow_exception(handle_.promise().error);
        return std::move(handle_.promise().value);
    }

    void start() { handle_.resume(); }
    bool done() const { return handle_.done(); }
    std::exception_ptr error() const { return handle_.promise().error; }

private:
    std::coroutine_handle<promise_type> handle_;
};

template <>
class Task<void> {
public:
    struct promise_type : detail::PromiseBase {
        Task get_return_object() { return Task(std::coroutine_handle<promise_type>::from_promise(*this)); }
        void return_void() {}
    };

    explicit Task(std::coroutine_handle<promise_type> handle) : handle_(handle) {}
    Task(Task&& other) noexcept : handle_(std::exchange(other.handle_, {})) {}
    Task(const Task&) = delete;
    ~Task() {
        if (handle_) handle_.destroy();
    }

    bool await_ready() { return false; }
    std::coroutine_handle<> await_suspend(std::coroutine_handle<> caller) {
        handle_.promise().continuation = caller;
        return handle_;
    }
    void await_resume() {
        if (handle_.promise().error) std::rethrow_exception(handle_.promise().error);
    }

    void start() { handle_.resume(); }
    bool done() const { return handle_.done(); }
    std::exception_ptr error() const { return handle_.promise().error; }

private:
    std::coroutine_handle<promise_type> handle_;
};

// event queue in picoseconds, ordered by time and then by insertion
class Scheduler {
public:
    Time now() const { return now_; }
    void set_now(Time t) { now_ = t; }

    void at(Time when, std::function<void()> action) {
        if (when < now_) when = now_;
        queue_.push(Event{when, sequence_++, std::move(action)});
    }

    Time next() const { return queue_.empty() ? NEVER : queue_.top().when; }

    // runs every event due at the current time, including ones they add
    void run_due() {
        while (!queue_.empty() && queue_.top().when <= now_) {
            auto action = queue_.top().action;
            queue_.pop();
            action();
        }
    }

    // awaitables
    struct Until {
        Scheduler& scheduler;
        Time when;
        bool await_ready() const { return when <= scheduler.now_; }
        void await_suspend(std::coroutine_handle<> handle) {
            scheduler.at(when, [handle] { handle.resume(); });
        }
        void await_resume() const {}
    };

    Until until(Time when) { return Until{*this, when}; }
    Until delay(Time span) { return Until{*this, now_ + span}; }

private:
    struct Event {
        Time when;
        uint64_t sequence;
        std::function<void()> action;
        bool operator>(const Event& other) const {
            return when != other.when ? when > other.when : sequence > other.sequence;
        }
    };

    Time now_ = 0;
    uint64_t sequence_ = 0;
    std::priority_queue<Event, std::vector<Event>, std::greater<Event>> queue_;
};

// a clocked source that keeps its own next edge instead of queueing each one
class Source {
public:
    virtual ~Source() = default;
    virtual Time next() const = 0;
    virtual void fire(Time now) = 0;
};

std::string format_time(Time t);
